# Timing of the clocked design at both corners, for the run records
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ICU_STEP)
load_design $step.odb $step.sdc
source $::env(ICU_FLOW)/clock_latency.tcl
set_propagated_clock [all_clocks]

# Wires estimated after the tree, extracted once routed
if {[file exists $::env(RESULTS_DIR)/$step.spef]} {
  read_spef $::env(RESULTS_DIR)/$step.spef
} else {
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/${step}_paths.rpt

set banks [icu_macros g_bank*]
set lanes [get_cells g_lane*]
set port_a [get_pins -of_objects $banks -filter "name =~ A_ADDR* || name =~ A_MEN"]
set port_b [get_pins -of_objects $banks -filter "name =~ B_ADDR* || name =~ B_DIN* || name =~ B_MEN"]
set jobs [get_pins -of_objects [icu_macros *u_job*] -filter "direction == input && !is_clock"]
set grant_gates [get_pins {g_lane*u_send_gate.u_cell/GATE g_lane*u_head_gate.u_cell/GATE}]

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
icu_report_latencies

# SRAM read and lane to address bind setup, the SRAM inputs bind hold
set file [open $report w]
close $file
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -from $banks -format full_clock_expanded >> $report
  report_checks -scenes $scene -path_delay max -from $lanes -to $port_a -format full_clock_expanded >> $report
  report_checks -scenes $scene -path_delay min -to $port_b -format full_clock_expanded >> $report
  report_checks -scenes $scene -path_delay min -to $port_a >> $report
  report_checks -scenes $scene -path_delay min -to $jobs >> $report
}
foreach {what delay from to} [list \
    "SRAM read" max $banks {} \
    "lane to bank address" max $lanes $port_a \
    "grant round trip" max {} $grant_gates \
    "port A pins hold" min {} $port_a \
    "write pins hold" min {} $port_b \
    "job SRAM pins hold" min {} $jobs] {
  foreach scene {slow fast} {
    set args [list -scenes $scene -path_delay $delay]
    if {[llength $from]} {
      lappend args -from $from
    }
    if {[llength $to]} {
      lappend args -to $to
    }
    set path [lindex [find_timing_paths {*}$args] 0]
    puts [format "path: %-20s %-4s %s slack %7.3f ns  %s -> %s" $what $scene $delay \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# SRAM input pins under the hold margin
foreach scene {slow fast} {
  set short 0
  foreach pin [concat $port_a $port_b $jobs] {
    set paths [find_timing_paths -scenes $scene -path_delay min -to $pin]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < $::env(HOLD_SLACK_MARGIN)} {
      incr short
    }
  }
  puts "hold: $scene, $short of [llength [concat $port_a $port_b $jobs]] SRAM input pins under the margin of $::env(HOLD_SLACK_MARGIN) ns"
}
