set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# Flops of the TAP clock and those named in SCAN_EXCLUDE (reset synchronizers) stay out of scan.
# The timer's names lose the escapes that the database keeps before brackets.
set excluded {}
if {[llength [get_clocks -quiet tck]]} {
    foreach cell [all_registers -clock [get_clocks tck] -cells] {
        dict set excluded [string map {\\ ""} [get_full_name $cell]] 1
    }
}
set exclude_patterns {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set exclude_patterns $::env(SCAN_EXCLUDE)
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $excluded [string map {\\ ""} $name]]} {
        continue
    }
    set skip 0
    foreach pattern $exclude_patterns {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }

    # Keep the name and every connection; the new flop adds SE and SI.
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops now scan flops, [dict size $excluded] on tck left out"
