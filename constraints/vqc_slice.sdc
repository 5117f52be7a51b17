if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# CORE CLOCK
if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1000
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeregfile_128x64}]

# PORT DRIVERS AND LOADS
# Timing views leave the driver out, since the top drives the pins with its own cells.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# MODE
# Values of scan enable and BIST select by mode; a dash leaves the input free, as the flow does
# so that shift paths get hold repair.
set mode_values [dict get {
    func    {0 0}
    views   {0 0}
    mbist   {0 1}
    capture {0 -}
    shift   {1 -}
    flow    {- -}
} $sdc_mode]
lassign $mode_values scan_enable bist_select

if {$scan_enable ne "-"} {
    # The tester holds scan enable static: high only while chains shift.
    set_case_analysis $scan_enable [get_ports scan_en]
}
if {$bist_select ne "-"} {
    # The BIST select steers the macro input muxes and holds still in func and while BIST runs.
    set_case_analysis $bist_select [get_ports bist_sel]
}

# PORT BUDGETS
# A slice input comes from a top register in the spine: 60 ps clock to output, up to 200 ps
# of top logic and about 130 um of buffered wire across the arm and the centre (120 ps), so
# 400 ps are spent outside and the slice keeps 570 ps after uncertainty. Every slice output
# leaves a register, which needs about 150 ps with the wire to the east edge; the top keeps
# the other 600 ps for the wire and its first logic.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_budget 400
set output_budget 600

# CLOCK AND RESETS
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$outside -max $input_budget $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs

# UPDATE LANES
set update_inputs [get_ports -filter "direction == input" upd_*]
set update_outputs [get_ports -filter "direction == output" upd_*]
set_input_delay {*}$outside -max $input_budget $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max $output_budget $update_outputs
set_output_delay {*}$outside -min 0 $update_outputs

# RESPONSES
set response_inputs [get_ports -filter "direction == input" rsp_*]
set response_outputs [get_ports -filter "direction == output" rsp_*]
set_input_delay {*}$outside -max $input_budget $response_inputs
set_input_delay {*}$outside -min 0 $response_inputs
set_output_delay {*}$outside -max $output_budget $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# RECORD INTERFACE
set record_inputs [get_ports -filter "direction == input" {rreq_* rret_* wb_*}]
set record_outputs [get_ports -filter "direction == output" {rreq_* rret_* wb_*}]
set_input_delay {*}$outside -max $input_budget $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max $output_budget $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# CONFIGURATION AND STATUS
set config_inputs [get_ports -filter "direction == input" {cbus_* ctl_* sts_*}]
set config_outputs [get_ports -filter "direction == output" {cbus_* ctl_* sts_*}]
set_input_delay {*}$outside -max $input_budget $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $output_budget $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# BIST
set bist_inputs [get_ports -filter "direction == input" bist_*]
set bist_outputs [get_ports -filter "direction == output" bist_*]
set_input_delay {*}$outside -max $input_budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max $output_budget $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# TEST
# In shift the chains run at 100 MHz and the top gives each scan port 4 ns, plus the wire
# between the top pin and the slice (500 ps at most).
set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$outside -max 4500 [get_ports scan_in*]
    set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
} else {
    set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
}
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$sdc_mode in {func capture mbist}} {
    set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
    # The RTL ties every scan output to 0, and the layout puts a chain's end lockup latch in
    # place of that tie, so the only path to a scan output comes from the last flop of a chain,
    # through a latch that opens on the falling edge. No function uses it, and the tester
    # strobes the scan outputs only while the chains shift, which the shift mode times.
    set_false_path -setup -to [get_ports scan_out*]
} elseif {$sdc_mode ne "shift"} {
    set_output_delay {*}$outside -max 0 [get_ports scan_out*]
}
