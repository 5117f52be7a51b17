create_clock -name core_clk -period 1000 [get_ports clk]
# Far more hold uncertainty than any register path has, so every path misses hold.
set_clock_uncertainty -hold 200 [get_clocks core_clk]
set_input_delay -clock core_clk -max 100 [get_ports d]
set_input_delay -clock core_clk -min 30 [get_ports d]
set_output_delay -clock core_clk 0 [get_ports q]
