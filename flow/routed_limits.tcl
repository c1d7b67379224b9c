# Slew and load limits for the repairs on routed wires
#
# Sign-off times the slow corner with the nominal extraction's capacitance
# times 1.12, so a net that its wire dominates reads up to 12% more load and
# slew there than in the flow's extraction. A routed repair that judged the
# library's own limits left a 521 um net of an a221oi_1 at 2.664 ns of slew
# against 2.507 (2.39 ns here), a job SRAM output at 65.9 fF against 64, and
# two gates at up to 312.9 fF against 300.
# So the routed repairs judge every cell's slew and every output's load with
# the margins of the repairs before routing.
proc icu_routed_limits {} {
  set file [open [lindex $::env(SLOW_LIB_FILES) 0]]
  set found [regexp {default_max_transition\s*:\s*([0-9.]+)} [read $file] -> cell_slew]
  close $file
  if {!$found} {
    error "routed limits: no default_max_transition in [lindex $::env(SLOW_LIB_FILES) 0]"
  }
  set_max_transition [expr {$cell_slew * (1 - $::env(SLEW_MARGIN) / 100.0)}] [current_design]

  # Each cell's output load limit, the first max_capacitance inside the cell's
  # group in its library or else the library's default, on the outputs of its
  # instances
  set limited 0
  foreach lib $::env(SLOW_LIB_FILES) {
    set file [open $lib]
    set text [read $file]
    close $file
    set default ""
    regexp {default_max_capacitance\s*:\s*([0-9.]+)} $text -> default
    set starts [regexp -all -inline -indices {\mcell\s*\(\s*"?\w+"?\s*\)} $text]
    lappend starts [list [string length $text] [string length $text]]
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
      set from [lindex $starts $index 0]
      set to [lindex $starts [expr {$index + 1}] 0]
      set group [string range $text $from $to]
      if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $group -> master]} {
        continue
      }
      if {![regexp {max_capacitance\s*:\s*([0-9.]+)} $group -> load]} {
        if {$default eq ""} {
          continue
        }
        set load $default
      }
      set outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] \
        -filter "direction == output"]
      if {[llength $outputs]} {
        set_max_capacitance [expr {$load * (1 - $::env(CAP_MARGIN) / 100.0)}] $outputs
        incr limited [llength $outputs]
      }
    }
  }
  if {$limited == 0} {
    error "routed limits: no output load limit found in $::env(SLOW_LIB_FILES)"
  }
  puts "routed limits: $limited outputs at most [expr {100 - $::env(CAP_MARGIN)}]% of their load limit"
  puts [format "routed limits: slew at most %.3f ns" [expr {$cell_slew * (1 - $::env(SLEW_MARGIN) / 100.0)}]]
}

# Slew and load repaired on the extracted wires against these limits, with
# the changed nets routed again. The limits are set again each time, because
# after the router's routed repair a buffer at 266.6 fF against 255 went
# unrepaired.
proc icu_repair_routed_limits {} {
  icu_routed_limits
  set spef $::env(RESULTS_DIR)/5_limits.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin 0 -match_cell_footprint
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}

icu_routed_limits
