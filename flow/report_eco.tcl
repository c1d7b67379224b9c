# Timing of a metal-only ECO's paths on its final, extracted layout, for the
# run records: the worst setup and hold through the nets it routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(ICU_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set names {}
set file [open $::env(ICU_ECO_NETS)]
foreach line [split [read $file] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend names [string map {\\ ""} [lindex $line 0]]
  }
}
close $file
set nets [get_nets -quiet $names]
if {[llength $nets] == 0} {
  error "eco report: none of the nets in $::env(ICU_ECO_NETS) is in the layout"
}
puts "eco report: [llength $nets] of [llength $names] nets found"

foreach scene [sta::scenes] {
  set name [$scene name]
  foreach delay {max min} {
    report_checks -scene $name -path_delay $delay -through $nets -group_path_count 1 \
      -fields {slew cap} -digits 3
  }
}
