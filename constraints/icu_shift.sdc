# ICU, scan shift mode

# Clocks
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and aclk enter on separate ports, and the top may deliver their edges
# up to 0.3 ns apart (integration notes). Paths between the two clocks carry
# that skew on top of the uncertainty above, both ways.
set_clock_uncertainty -from clk -to aclk -setup 0.58
set_clock_uncertainty -from aclk -to clk -setup 0.58
set_clock_uncertainty -from clk -to aclk -hold 0.35
set_clock_uncertainty -from aclk -to clk -hold 0.35

# The tester holds shift on and the reset synchronizers bypassed for the
# whole of this mode, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads and margins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set budget [expr {0.4 * $shift_period}]

# clk: scan chains
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# clk: west samples, east samples and job stream
set core_in [get_ports {in_* job_*} -filter "direction == input"]
set core_out [get_ports {in_ready out_* job_ready}]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# aclk: AXI4-Lite
set axi [at_mean_arrival aclk]
set axi_in [get_ports s_axi_* -filter "direction == input"]
set axi_out [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max $budget $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max $budget $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# Resets
# With test_mode high the reset synchronizers pass rst_n straight through.
# It reaches the asynchronous clears of the crossbar, bank and lane flops,
# and the synchronous reset logic in the D inputs of every other core flop,
# which shift never captures. So it is bounded to the port budget of this
# mode instead of being timed against a clock, and has no hold check.
set_max_delay -ignore_clock_latency $budget -from [get_ports rst_n]
# The bound above replaces the hold check of the core reset
set_false_path -hold -from [get_ports rst_n]

# With test_mode high aresetn passes straight through as well. No AXI flop
# has an asynchronous clear, so it reaches only the synchronous reset logic
# in the D inputs of the AXI flops, which shift never captures. So it is
# bounded to the port budget of this mode instead of being timed against a
# clock, and has no hold check.
set_max_delay -ignore_clock_latency $budget -from [get_ports aresetn]
# The bound above replaces the hold check of the AXI reset
set_false_path -hold -from [get_ports aresetn]
