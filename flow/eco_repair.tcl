define_corners slow fast
foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ROUTE_LAYERS_TCL)]} {
    source $::env(ROUTE_LAYERS_TCL)
}
file mkdir $::env(OUT)
set block [ord::get_db_block]

# EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/eco_start.spef
read_spef $::env(OUT)/eco_start.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max

# Cells and net pins before the edits, to find what they touched.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
remove_fillers
set places_before [cell_places]
set pins_before [net_pins]
global_route -start_incremental

# PORT BUFFERS
# An output port driven straight by logic, which the scan chains' end latches are, gets a
# buffer beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [string match $::env(PORT_BUFFER_MASTERS) [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -location $location \
        -buffer_name port_buffer_$name -net_name port_net_$name
    incr port_buffers
}
puts "eco: $port_buffers port buffers"

# HOLD ON EXTRACTED WIRES
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# SLEW ON EXTRACTED WIRES
# Hold buffers and the extracted wires can leave a pin just over the library's 320 ps, which
# the flow's estimates did not see; the margin keeps the repair clear of it.
repair_design -slew_margin 10 -cap_margin 10

# LEGAL PLACES
# Unchanged cells are held, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
            && [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells moved or changed size, is routed anew.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]
            || [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        dict set moved $name 1
    }
}
set touched 0
dict for {name pins} [net_pins] {
    set again [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    if {!$again} {
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} {
                set again 1
                break
            }
        }
    }
    set net [$block findNet $name]
    if {$again && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: [dict size $moved] cells new, resized or moved, $touched nets routed anew"
global_route -end_incremental
detailed_route -output_drc $::env(OUT)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT)/6_1_fill.odb
write_sdc $::env(OUT)/6_1_fill.sdc
