# Arguments: top, output folder, constraints file, threads, then the sources.
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set threads [lindex $argv 3]
set sources [lrange $argv 4 end]
set platform $env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# Slow corner in all three flavours; the first file sets ps and fF, the macros come last.
set cell_libs {}
foreach vt {R L SL} {
    foreach family {AO_${vt}VT INVBUF_${vt}VT OA_${vt}VT SEQ_${vt}VT SIMPLE_${vt}VT} {
        set family [subst $family]
        lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_SS_nldm_*.lib*]
    }
}
set macro_libs [list $platform/lib/NLDM/fakeram7_64x28.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
if {[info exists env(SYNTH_BLOCK_LIBS)]} {
    lappend macro_libs {*}$env(SYNTH_BLOCK_LIBS)
}
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin; scan flops and clock gates come only from wrappers
# and the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $threads

# SOURCES
set read_options {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
    foreach box $env(SYNTH_BLACKBOXES) {
        lappend read_options -blackbox $box
    }
}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) {
        lappend read_options -parameter $parameter
    }
}
read_rtl -top $top -unit_per_file {*}$read_options $sources

# REGISTERS
# Registers keep their names and polarity so that the equivalence proof and the sign-off
# RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_keep_hierarchy -all -across

# Modules that stand apart in the floorplan keep their borders (SYNTH_KEEP_MODULES), since logic
# merged across them would cross the spine's centre cuts.
if {[info exists env(SYNTH_KEEP_MODULES)] && $env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -in_place {*}$env(SYNTH_KEEP_MODULES)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
