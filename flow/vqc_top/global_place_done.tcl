source [file join $::env(PROJECT_ROOT) flow scan_stitch.tcl]

# The arms' regions served global placement alone; repair and the clock tree place their
# buffers wherever their nets need them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "arm regions taken off"

# PORT BUFFERS
# With the regions off, each port gets a buffer beside its pin, but for an output that a slice
# drives straight from its own output buffer, whose net is held while the ports are buffered.
set slice_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "vqc_slice"} {
            set logic 1
        }
    }
    if {!$logic} {
        lappend slice_nets [get_nets [$net getName]]
    }
}
set_dont_touch $slice_nets
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
unset_dont_touch $slice_nets
puts "port buffers: [llength $slice_nets] outputs left to the slices' buffers"
