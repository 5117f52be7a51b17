if {![info exists sdc_mode]} {
    set sdc_mode flow
}
set axi_gate_pin [get_pins u_axi_clock_gate.u_cell/GCLK]
set bist_select_pin [get_pins -of_objects [get_cells u_mbist_ctrl.bist_sel_q*] -filter "direction == output"]

# CORE CLOCK
if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1000
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI CLOCK
# The gate passes every second core edge, so axi_clk rises with core edges 1 and 5 and falls
# with edge 2. In shift the gate's test enable holds it open and the AXI registers shift on
# core_clk, so no axi_clk exists there.
if {$sdc_mode ne "shift"} {
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_pin
    set_clock_uncertainty -setup 30 [get_clocks axi_clk]
    set_clock_uncertainty -hold 8 [get_clocks axi_clk]
}

# TAP CLOCK
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# TAP CROSSINGS
# tck is asynchronous to the core. Each crossing goes through a two-flop synchronizer or a
# toggle handshake, so only its wire is bounded, to one core period, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVERS AND LOADS
# Timing views leave the driver out, since the top drives the pins with its own cells.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# MODE
# Values of scan enable, test mode and BIST select by mode; a dash leaves the input free, as
# the flow does so that shift paths get hold repair.
set mode_values [dict get {
    func    {0 0 0}
    views   {0 0 0}
    mbist   {0 0 1}
    capture {0 1 -}
    shift   {1 1 -}
    flow    {- - -}
} $sdc_mode]
lassign $mode_values scan_enable test_mode_value bist_select

if {$scan_enable ne "-"} {
    # The tester holds scan enable static: high only while chains shift.
    set_case_analysis $scan_enable [get_ports scan_en]
}
if {$test_mode_value ne "-"} {
    # Test mode is static: high in shift and capture, low in func and mbist.
    set_case_analysis $test_mode_value [get_ports test_mode]
}
if {$bist_select ne "-"} {
    # The BIST select register steers every macro input mux and holds still in func and while
    # BIST runs. Its flop has only QN, which carries the complement of the select.
    set_case_analysis [expr {!$bist_select}] $bist_select_pin
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# CLOCK ENABLE, RESETS AND TEST
set_input_delay {*}$core_outside -max 500 [get_ports {cfg_clk_en test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {cfg_clk_en test_mode scan_en}]
# Resets are asynchronous. In func and mbist they reach the core through two-flop synchronizers;
# in test mode the tester drives them through the bypass and moves them only between shift and
# capture. The bypassed core reset also closes rm_rd_valid, rm_wr_valid, rm_rdata_ready,
# enq_ready and crd_ready through one AND gate, a path from port to port that carries no data.
# Either way only the wire and the bypass are bounded, to one core period with the outputs'
# budget taken off, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
if {$sdc_mode eq "flow"} {
    # Test mode is static, held by case analysis in every other mode; the flow leaves it free
    # only for the reset bypass, whose port to port paths above carry the timing of that mode.
    set_false_path -from [get_ports test_mode]
}

# TAP RESET
# trst_n clears the TAP's flops asynchronously and nothing else. The tester holds tms high
# while it releases trst_n, so the controller stays in Test-Logic-Reset whichever tck edge
# first sees the release. The wire is bounded to half a tck period, with no removal check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_outside -max 4000 [get_ports scan_in*]
    set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
} else {
    set_input_delay {*}$core_outside -max 500 [get_ports scan_in*]
}
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
if {$sdc_mode in {func capture mbist}} {
    set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
    # The RTL ties every scan output to 0, and the layout puts a chain's end lockup latch in
    # place of that tie, so the only path to a scan output comes from the last flop of a chain,
    # through a latch that opens on the falling edge. No function uses it, and the tester
    # strobes the scan outputs only while the chains shift, which the shift mode times.
    set_false_path -setup -to [get_ports scan_out*]
} elseif {$sdc_mode ne "shift"} {
    set_output_delay {*}$core_outside -max 0 [get_ports scan_out*]
}

# UPDATE STREAMS
set_input_delay {*}$core_outside -max 450 [get_ports {enq_valid enq_data* crd_valid crd_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {enq_valid enq_data* crd_valid crd_data*}]
set_output_delay {*}$core_outside -max 450 [get_ports {enq_ready crd_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {enq_ready crd_ready}]

# CREDIT RESPONSES
set_input_delay {*}$core_outside -max 400 [get_ports rsp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rsp_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rsp_valid rsp_data*}]

# RECORD MEMORY
set record_inputs [get_ports {rm_rd_ready rm_rdata_valid rm_rdata[*] rm_rdata_tag* rm_wr_ready}]
set record_outputs [get_ports {rm_rd_valid rm_rd_addr* rm_rd_tag* rm_rdata_ready rm_wr_valid rm_wr_addr* rm_wr_data*}]
set_input_delay {*}$core_outside -max 550 $record_inputs
set_input_delay {*}$core_outside -min 0 $record_inputs
set_output_delay {*}$core_outside -max 550 $record_outputs
set_output_delay {*}$core_outside -min 0 $record_outputs

# AXI4-LITE
if {$sdc_mode ne "shift"} {
    set axi_outside [at_mean_arrival axi_clk]
} else {
    set axi_outside $core_outside
}
set axi_inputs [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set axi_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# TAP
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
# TDO changes on the falling edge of tck and the tester samples it one tck period later, so
# its budget is taken against the falling edge.
set_output_delay {*}$tck_outside -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tdo]
