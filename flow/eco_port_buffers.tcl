foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(ROUTE_LAYERS_TCL)]} {
    source $::env(ROUTE_LAYERS_TCL)
}
set block [ord::get_db_block]

# UNCHANGED CELLS HELD
# Only the new buffers may move when the rows are legalized.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_route -start_incremental

# PORT BUFFERS
# An output port driven straight by logic, which the scan chains' end latches are, gets a
# buffer beside its pin.
set changed {}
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
    lappend changed [$driver getNet] [$bterm getNet]
}
puts "port buffers: [expr {[llength $changed] / 2}] added"

# LEGAL PLACES AND WIRES
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(OUT)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file mkdir $::env(OUT)
write_db $::env(OUT)/6_1_fill.odb
write_sdc $::env(OUT)/6_1_fill.sdc
