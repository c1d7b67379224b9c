# Spare flops' leaves, on the routed wires
#
# The tree builder gives a leaf that holds only a cluster's spare flops less
# delay than the loaded leaves, and on the routed layout such flops arrived up
# to 250 ps before the median of the other clk registers outside the banks,
# and some before every one of them, where a later change expects them. While
# the spare flops of a leaf arrive more than half a buffer before that median,
# at the slow corner on the extracted layout, they get a buffer in front, and
# the changed nets are routed again. A buffer there moved them about 90 ps.
source $::env(ICU_FLOW)/clock_latency.tcl
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_spares.spef
set half_step 0.045

proc icu_spare_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc icu_spare_leaves {} {
  set by_leaf [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_clkflop* [$inst getName]]} {
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] "[$inst getName]/CLK"
    }
  }
  return $by_leaf
}

icu_spare_extract $spef
set others {}
foreach pin [icu_register_clock_pins clk * g_bank*.u_bank.*] {
  if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend others $pin
  }
}
set arrivals [lsort -real [icu_latencies $others slow]]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set added 0
for {set round 0} {$round < 4} {incr round} {
  set early {}
  dict for {leaf pins} [icu_spare_leaves] {
    if {[icu_mean_latency [get_pins $pins] slow] < $target - $half_step} {
      lappend early $pins
    }
  }
  puts [format "spare flops: round %d, %d leaves' spare flops arrive over %.0f ps before %.3f ns" \
    $round [llength $early] [expr {1000 * $half_step}] $target]
  if {[llength $early] == 0} {
    break
  }
  global_route -start_incremental
  set touched {}
  # One buffer for each cluster's flops on the leaf, placed among them: a
  # leaf can reach flops of clusters 400 um apart, and one buffer for them
  # all drove that wire at 209 ps of slew at the slow corner
  set groups {}
  foreach pins $early {
    set by_cluster [dict create]
    foreach pin $pins {
      regexp {^(spare_c\d+)_} $pin -> cluster
      dict lappend by_cluster $cluster $pin
    }
    lappend groups {*}[dict values $by_cluster]
  }
  foreach pins $groups {
    # The spare flops are dont_touch, which the insertion must lift
    set flops [lmap pin $pins {$block findInst [file dirname $pin]}]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      $flop setDoNotTouch 0
      set box [$flop getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set lift [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] \
      -location [list [expr {$sum_x / double([llength $flops] * $dbu)}] [expr {$sum_y / double([llength $flops] * $dbu)}]] \
      -buffer_name clock_lift_spare -net_name clock_lifted_spare]
    foreach flop $flops {
      $flop setDoNotTouch 1
    }
    set_dont_touch $lift
    foreach pin [get_pins -of_objects $lift] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend touched [get_full_name $net]
      }
    }
    incr added
  }
  detailed_placement
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  icu_spare_extract $spef
}
puts "spare flops: $added buffers in front of spare flops"

# Slew at the spare flops, against the typical bound through the ratio of
# typical to slow slew at release 1.2's clock pins (0.65 to 0.67)
set slew_bound [expr {$::env(ICU_CLOCK_SLEW_TYP_PS) / 0.67 / 1000.0}]
set worst 0.0
dict for {leaf pins} [icu_spare_leaves] {
  foreach pin [get_pins $pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "spare flops: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $slew_bound} {
      error [format "spare flops: %s has a slew of %.0f ps at the slow corner, over %.0f ps" \
        [get_full_name $pin] [expr {1000 * $slew}] [expr {1000 * $slew_bound}]]
    }
  }
}
puts [format "spare flops: worst slew %.0f ps at the slow corner, bound %.0f ps" \
  [expr {1000 * $worst}] [expr {1000 * $slew_bound}]]
