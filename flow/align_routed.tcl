# aclk beside clk on the routed wires
#
# The alignment behind the tree (flow/post_cts.tcl) works on estimated wires.
# On the gated tree the routed gap came out 35 and 131 ps later for aclk than
# that estimate in two builds, so it is measured again here on the extracted
# layout. While the aclk port registers arrive more than ICU_ALIGN_ROUTED_PS
# after the clk ones, the aclk root loses its quickest alignment cell, and
# while they arrive that much before, it gains a buffer. The nets that change
# are routed again at once.
source $::env(ICU_FLOW)/clock_latency.tcl

# Nominal branches evened out first, since the alignment and the spare
# flops' leaves are judged against the nominal registers
source $::env(ICU_FLOW)/clock_balance.tcl

set band [expr {$::env(ICU_ALIGN_ROUTED_PS) / 1000.0}]
set spef $::env(RESULTS_DIR)/5_align.spef
set core_pins [icu_port_register_clock_pins clk]
set axi_pins [icu_port_register_clock_pins aclk]
set scene [lindex [sta::scenes] 0]
foreach candidate [sta::scenes] {
  if {[$candidate name] eq "slow"} {
    set scene $candidate
  }
}

proc icu_routed_gap {core_pins axi_pins scene spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  expr {[icu_mean_latency $axi_pins [$scene name]] - [icu_mean_latency $core_pins [$scene name]]}
}

# Names of a cell's signal nets, whose wires are routed again
proc icu_cell_nets {cell} {
  set nets {}
  foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc icu_aclk_align_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match aclk_align* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

set gap [icu_routed_gap $core_pins $axi_pins $scene $spef]
puts [format "aclk alignment: routed, aclk %.1f ps after clk at the port registers" [expr {1000.0 * $gap}]]
for {set step 0} {$step < 6 && abs($gap) > $band} {incr step} {
  global_route -start_incremental
  set touched {}
  if {$gap > 0} {
    # The alignment cell whose delay leaves the smallest gap goes, if any
    # makes the gap smaller
    set quickest ""
    set least 1e9
    foreach inst [icu_aclk_align_cells] {
      set pin [get_pins [$inst getName]/X]
      set delay [expr {[icu_mean_latency $pin [$scene name]] -
        [icu_mean_latency [get_pins [$inst getName]/A] [$scene name]]}]
      if {abs($gap - $delay) < abs($gap) && ($quickest eq "" || abs($gap - $delay) < abs($gap - $least))} {
        set least $delay
        set quickest [$inst getName]
      }
    }
    if {$quickest eq ""} {
      error "aclk alignment: aclk late by [format %.1f [expr {1000.0 * $gap}]] ps and no alignment cell is quick enough to remove"
    }
    set touched [icu_cell_nets $quickest]
    set inst [[ord::get_db_block] findInst $quickest]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst} {
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts [format "aclk alignment: %s removed, %.1f ps" $quickest [expr {1000.0 * $least}]]
  } else {
    # One more buffer at the aclk root, behind the port's own buffer
    set net [get_nets -of_objects [get_ports aclk]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] is_buffer]} {
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]]
    }
    # The net's driver may be an earlier alignment cell, which the repairs
    # must keep, so its dont_touch is lifted for the insertion alone
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set kept [expr {[llength $driver] == 1 && [[[ord::get_db_block] findInst [get_full_name $driver]] isDoNotTouch]}]
    if {$kept} {
      unset_dont_touch $driver
    }
    set added [insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name aclk_align -net_name aclk_aligned]
    if {$kept} {
      set_dont_touch $driver
    }
    set_dont_touch $added
    set touched [icu_cell_nets [get_full_name $added]]
    puts "aclk alignment: [get_full_name $added] added"
  }
  detailed_placement
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  set gap [icu_routed_gap $core_pins $axi_pins $scene $spef]
  puts [format "aclk alignment: routed, aclk %.1f ps after clk at the port registers" [expr {1000.0 * $gap}]]
}
if {abs($gap) > $band} {
  error [format "aclk alignment: %.1f ps apart after %d steps" [expr {1000.0 * $gap}] $step]
}

# Spare flops' leaves, on the same kind of extraction
source $::env(ICU_FLOW)/spare_clock.tcl
