# ICU, functional mode

# Clocks
create_clock -name clk -period 9.300 [get_ports clk]

# aclk is divided from clk outside the block, with its rising edges on every
# second clk edge, so both are created at time 0 and timed together.
create_clock -name aclk -period 18.600 -waveform {0 9.300} [get_ports aclk]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and aclk enter on separate ports, and the top may deliver their edges
# up to 0.3 ns apart (integration notes). Paths between the two clocks carry
# that skew on top of the uncertainty above, both ways.
set_clock_uncertainty -from clk -to aclk -setup 0.58
set_clock_uncertainty -from aclk -to clk -setup 0.58
set_clock_uncertainty -from clk -to aclk -hold 0.35
set_clock_uncertainty -from aclk -to clk -hold 0.35

# Functional operation holds scan shift and the reset bypass of the
# synchronizers off, so the scan and test muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# clk: west samples
set core [at_mean_arrival clk]
set west_in [get_ports in_* -filter "direction == input"]
set_input_delay {*}$core -max 3.7 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 3.7 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# clk: east samples
set_output_delay {*}$core -max 3.7 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# clk: job stream
set job_in [get_ports job_* -filter "direction == input"]
set_input_delay {*}$core -max 4.7 $job_in
set_input_delay {*}$core -min 0 $job_in
set_output_delay {*}$core -max 4.7 [get_ports job_ready]
set_output_delay {*}$core -min 0 [get_ports job_ready]

# aclk: AXI4-Lite
set axi [at_mean_arrival aclk]
set axi_in [get_ports s_axi_* -filter "direction == input"]
set axi_out [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 10.2 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 10.2 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# Resets
# rst_n may change at any time and is sampled only by the first stage of the
# core reset synchronizer, so its path there is bounded to one core period
# instead of being timed against a clock, and has no hold check.
set_max_delay -ignore_clock_latency 9.300 -from [get_ports rst_n]
# The bound above replaces the hold check of the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]

# aresetn may change at any time and is sampled only by the first stage of
# the AXI reset synchronizer, so its path there is bounded to one core period
# instead of being timed against a clock, and has no hold check.
set_max_delay -ignore_clock_latency 9.300 -from [get_ports aresetn]
# The bound above replaces the hold check of the asynchronous AXI reset
set_false_path -hold -from [get_ports aresetn]

# Scan chains
# The chains exist only once the layout has stitched them. Before that the
# scan ports reach nothing, and exceptions on them would match no path.
set chain_head [get_nets -quiet {scan_in[0]}]
if {[llength [get_pins -quiet -of_objects $chain_head]] > 0} {
    # scan_in reaches only the scan inputs of flops, which load nothing while
    # scan_en is 0, and it has no functional budget, so it is bounded to one
    # core period instead of being timed against a clock.
    set_max_delay -ignore_clock_latency 9.300 -from [get_ports scan_in*]
    # The bound above replaces the hold check of the idle scan inputs
    set_false_path -hold -from [get_ports scan_in*]

    # scan_out shows the last flop of each chain, which means nothing while
    # scan_en is 0, and it has no functional budget, so it is bounded to one
    # core period instead of being timed against a clock.
    set_max_delay -ignore_clock_latency 9.300 -to [get_ports scan_out*]
    # The bound above replaces the hold check of the idle scan outputs
    set_false_path -hold -to [get_ports scan_out*]
}
