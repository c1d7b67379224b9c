# Timing and congestion of the placed block, for the run record
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_paths.rpt
set banks [get_cells -hierarchical *g_bank*u_macro]
set lanes [get_cells -hierarchical g_lane*]

# Setup binds at the slow corner and hold at the fast one
report_worst_slack -max
report_tns -max
report_worst_slack -min

# SRAM read, lane to bank address, grant round trip
report_checks -scenes slow -path_delay max -from $banks -format full_clock_expanded > $report
report_checks -scenes slow -path_delay max -from $lanes -to [get_pins -of_objects $banks -filter "name =~ A_ADDR*"] >> $report
report_checks -scenes slow -path_delay max -from [get_cells -hierarchical g_lane*head*] -to $lanes >> $report
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $report
foreach {what from to} [list \
    "SRAM read" $banks {} \
    "lane to bank address" $lanes [get_pins -of_objects $banks -filter "name =~ A_ADDR*"] \
    "grant round trip" [get_cells -hierarchical g_lane*head*] $lanes] {
  set args [list -scenes slow -path_delay max -from $from]
  if {[llength $to]} {
    lappend args -to $to
  }
  set path [lindex [find_timing_paths {*}$args] 0]
  puts [format "path: %-22s slack %7.3f ns  %s -> %s" $what [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Congestion at a first global route with the flow's layer adjustments
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt -allow_congestion -verbose
