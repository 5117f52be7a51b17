foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the constraints is counted while they are read.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ${query}_unchecked
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_unchecked {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ${query}_unchecked $query
}
set failures 0
foreach query $::empty_queries {
    puts "FAIL constraint matches nothing: $query"
    incr failures
}

# UNCONSTRAINED ENDPOINTS
# A register or macro input, or an output port, without a required time has no setup slack;
# pins tied to a constant are no endpoints.
proc tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} {
            return 1
        }
    }
    return 0
}
set unconstrained 0
set endpoints [concat [all_registers -data_pins] [get_ports -quiet [all_outputs]]]
foreach pin $endpoints {
    if {[get_property $pin slack_max] > 1e20 && ![tied $pin]} {
        incr unconstrained
        if {$unconstrained <= 10} {
            puts "FAIL unconstrained endpoint: [get_full_name $pin]"
        }
    }
}
incr failures $unconstrained

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro $name lies outside the core"
        incr failures
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL macros $name and $other overlap"
            incr failures
        }
    }
    lappend macros $name $box
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr floating
            if {$floating <= 10} {
                puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
            }
        }
    }
}
incr failures $floating

puts "placed checks: [llength $::empty_queries] empty queries, $unconstrained unconstrained endpoints, [expr {[llength $macros] / 2}] macros, $floating floating supply pins"
if {$failures} {
    puts "FAIL placed checks"
    exit 1
}
puts "PASS placed checks"
