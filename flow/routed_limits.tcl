# Slew and load limits for the repairs on routed wires
#
# Sign-off times the slow corner with the nominal extraction's capacitance
# times 1.12, so a net that its wire dominates reads up to 12% more load and
# slew there than in the flow's extraction. A routed repair that judged the
# library's own limits left a 521 um net of an a221oi_1 at 2.664 ns of slew
# against 2.507 (2.39 ns here), and a job SRAM output at 65.9 fF against 64.
# So the routed repairs judge every cell's slew and every SRAM output's load
# with the margins of the repairs before routing.
set file [open [lindex $::env(SLOW_LIB_FILES) 0]]
set found [regexp {default_max_transition\s*:\s*([0-9.]+)} [read $file] -> cell_slew]
close $file
if {!$found} {
  error "routed limits: no default_max_transition in [lindex $::env(SLOW_LIB_FILES) 0]"
}
set_max_transition [expr {$cell_slew * (1 - $::env(SLEW_MARGIN) / 100.0)}] [current_design]

foreach lib [lrange $::env(SLOW_LIB_FILES) 1 end] {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text -> master] ||
      ![regexp {max_capacitance\s*:\s*([0-9.]+)} $text -> macro_load]} {
    error "routed limits: no cell or output load limit in $lib"
  }
  set outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] \
    -filter "direction == output"]
  if {[llength $outputs]} {
    set_max_capacitance [expr {$macro_load * (1 - $::env(CAP_MARGIN) / 100.0)}] $outputs
  }
  puts [format "routed limits: %d outputs of %s at most %.4f pF" [llength $outputs] $master \
    [expr {$macro_load * (1 - $::env(CAP_MARGIN) / 100.0)}]]
}
puts [format "routed limits: slew at most %.3f ns" [expr {$cell_slew * (1 - $::env(SLEW_MARGIN) / 100.0)}]]
