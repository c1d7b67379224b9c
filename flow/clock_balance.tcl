# Nominal clk registers evened out on the routed wires
#
# The tree builder balances the tree on estimated wires, where the nominal
# registers came out within 140 ps, but routing spread them to 263 ps. On
# the extracted layout, walking down from the root, a branch whose latest
# nominal register still arrives early against the aim by more than the
# tolerance gets buffers in front of it, and its branches are judged again
# with that delay. The aim is a quantile of the nominal arrivals, taken once
# before the first round. Bank registers, port registers, the registers
# behind the capture gates (flow/post_cts.tcl) and spare flops keep offsets
# of their own and do not count here, and a branch that also
# carries bank registers or an SRAM clock pin takes no buffer. The changed
# nets are routed again at once, and each round starts from the new
# extraction.
source $::env(ICU_FLOW)/clock_latency.tcl

set block [ord::get_db_block]
set tolerance [expr {$::env(ICU_CLOCK_BALANCE_PS) / 1000.0}]
set ::icu_pad_cells $::env(ICU_CLOCK_PAD_CELLS)
set spef $::env(RESULTS_DIR)/5_balance.spef

proc icu_balance_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Arrival of the edge that the rising clock edge makes at a pin, which is a
# falling one behind an odd count of inverters
proc icu_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {[regexp {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    if {[string is double -strict $rise_early]} {
      return [expr {($rise_early + $rise_late) / 2.0}]
    }
    if {[string is double -strict $fall_early]} {
      return [expr {($fall_early + $fall_late) / 2.0}]
    }
  }
  error "clock balance: no arrival of the rising clock edge at [get_full_name $pin]"
}

# Clock input of the cell that drives a pin's net, or nothing at the port
proc icu_tree_parent {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 0} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != GATE && name != SCE"]
  if {[llength $inputs] != 1} {
    error "clock balance: [get_full_name $cell] has [llength $inputs] clock inputs"
  }
  return $inputs
}

proc icu_nominal_pins {} {
  set offset [dict create]
  foreach pin [concat [icu_port_register_clock_pins clk] [icu_capture_clock_pins]] {
    dict set offset [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [icu_register_clock_pins clk * g_bank*.u_bank.*] {
    set name [get_full_name $pin]
    if {![dict exists $offset $name] && ![string match spare_* $name]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc icu_spread {pins file} {
  set values [lmap pin $pins {icu_arrival $pin}]
  set out [open $file w]
  foreach pin $pins value $values {
    puts $out "[get_full_name $pin],$value"
  }
  close $out
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Buffers in front of a group of pins on one net. Each kind's delay is
# foretold from the routed layout where that is known: a branch that took
# one buffer in an earlier round is measured at its latest register against
# its arrival before the buffer went in, and the median of those shifts is
# the kind's routed delay. Routed, a buffer shifts its branch about twice as
# far as it did as it went in on estimated wires, and it also slows the
# cells below it, so measured at its own pins the delay reads about a third
# short. A kind not yet routed is foretold by its last shift as it went in.
# Buffers go in while one fits the gap better than none does, which may
# pass the aim by less than the gap.
set ::icu_pad_delay [dict create]
set ::icu_pad_routed [dict create]
set ::icu_pad_probe [dict create]
set ::icu_pad_slack [expr {$tolerance / 2.0}]
proc icu_pad_foretold {kind} {
  if {[dict exists $::icu_pad_routed $kind]} {
    set values [lsort -real [dict get $::icu_pad_routed $kind]]
    return [lindex $values [expr {[llength $values] / 2}]]
  }
  if {[dict exists $::icu_pad_delay $kind]} {
    return [dict get $::icu_pad_delay $kind]
  }
  return ""
}
proc icu_pad {pins needed probe} {
  set added 0.0
  set kept {}
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  # Each buffer sits among the pins it drives, so that the wire stays on the
  # net that drove them and the buffer adds its own delay alone
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
  set cells {}
  set first [icu_arrival $probe]
  while {1} {
    # The kind whose foretold delay leaves the smallest gap, where that gap
    # is smaller than the present one; a kind never measured counts with its
    # least delay
    set gap [expr {$needed - $added}]
    set best ""
    set best_error $gap
    foreach {kind least} $::icu_pad_cells {
      set delay [icu_pad_foretold $kind]
      if {$delay eq ""} {
        set delay $least
      }
      set error [expr {abs($gap - $delay)}]
      if {$error < $best_error} {
        set best $kind
        set best_error $error
      }
    }
    if {$best eq "" || $gap <= $::icu_pad_slack} {
      break
    }
    set before [icu_arrival $probe]
    set pad [insert_buffer -buffer_cell $best -load_pins $pins -location $location \
      -buffer_name clock_pad -net_name clock_padded]
    set_dont_touch $pad
    lappend cells [get_full_name $pad]
    set step [expr {[icu_arrival $probe] - $before}]
    dict set ::icu_pad_delay $best $step
    set foretold [icu_pad_foretold $best]
    set added [expr {$added + ($foretold eq "" ? $step : max($step, $foretold))}]
  }
  # A branch that took one buffer measures that kind's routed delay later
  if {[llength $cells] == 1} {
    dict set ::icu_pad_probe [lindex $cells 0] [list [get_full_name $probe] $first \
      [[[ord::get_db_block] findInst [lindex $cells 0]] getMaster] ]
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  list $cells $added
}

# Routed shifts of the branches that took one buffer since the last
# measure, by kind
proc icu_pad_measure {} {
  set block [ord::get_db_block]
  dict for {name record} $::icu_pad_probe {
    lassign $record probe before master
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set kind [$master getName]
    set shift [expr {[icu_arrival [get_pins $probe]] - $before}]
    dict lappend ::icu_pad_routed $kind $shift
  }
  set ::icu_pad_probe [dict create]
  dict for {kind values} $::icu_pad_routed {
    puts [format "clock balance: %s shifts its branch by %.3f ns routed (median of %d)" \
      $kind [icu_pad_foretold $kind] [llength $values]]
  }
}

icu_balance_extract $spef
set nominal [icu_nominal_pins]
lassign [icu_spread $nominal $::env(RESULTS_DIR)/5_balance_0.csv] low high
puts [format "clock balance: %d nominal clk registers at %.3f to %.3f ns, routed" [llength $nominal] $low $high]
set added_cells 0
for {set round 0} {$round < $::env(ICU_CLOCK_BALANCE_ROUNDS)} {incr round} {

  # The tree above the nominal registers, each node with its latest one
  set arrival [dict create]
  set children [dict create]
  set pin_of [dict create]
  set latest [dict create]
  set earliest [dict create]
  set latest_pin [dict create]
  foreach pin $nominal {
    set name [get_full_name $pin]
    set value [icu_arrival $pin]
    dict set arrival $name $value
    set node $pin
    set node_name $name
    while {1} {
      dict set pin_of $node_name $node
      if {![dict exists $latest $node_name] || [dict get $latest $node_name] < $value} {
        dict set latest $node_name $value
        dict set latest_pin $node_name $pin
      }
      if {![dict exists $earliest $node_name] || [dict get $earliest $node_name] > $value} {
        dict set earliest $node_name $value
      }
      set parent [icu_tree_parent $node]
      if {$parent eq ""} {
        break
      }
      set parent_name [get_full_name $parent]
      if {![dict exists $children $parent_name] || $node_name ni [dict get $children $parent_name]} {
        dict lappend children $parent_name $node_name
      }
      set node $parent
      set node_name $parent_name
    }
  }
  # Branches that also carry bank registers take no cell, since the banks'
  # delay pairs put their paths at the stage limit already. Nor do branches
  # to SRAM clock pins: a later SRAM clock takes the bank registers' hold
  # margin at the SRAM inputs, against hold times of 0.34 to 0.38 ns.
  set banked [dict create]
  foreach pin [concat [icu_register_clock_pins clk g_bank*.u_bank.*] \
      [get_pins -of_objects [icu_macros] -filter "name =~ *_CLK && name !~ *BIST*"]] {
    set node [icu_tree_parent $pin]
    while {$node ne "" && ![dict exists $banked [get_full_name $node]]} {
      dict set banked [get_full_name $node] 1
      set node [icu_tree_parent $node]
    }
  }
  # The aim is set once: the cells that go in load their parents' nets and
  # make the latest registers later too, and an aim that followed them
  # would chase its own cells
  if {$round == 0} {
    set values [lsort -real -decreasing [dict values $arrival]]
    set aim [lindex $values [expr {int((1.0 - $::env(ICU_CLOCK_BALANCE_AIM)) * ([llength $values] - 1))}]]
  }
  set all_children {}
  dict for {parent kids} $children {
    lappend all_children {*}$kids
  }
  set roots {}
  dict for {parent kids} $children {
    if {$parent ni $all_children} {
      lappend roots $parent
    }
  }

  # Routed, a buffer adds more than it did as it went in, on estimated
  # wires. A buffer goes again where its branch's latest register arrives
  # over half the tolerance above the aim, and the branch would lie nearer
  # the aim, by a quarter of the tolerance, without it (its earliest
  # register then below the aim) or with another kind in its place (its
  # latest then off the aim). Its shift is the routed one of its kind, or
  # else its own delay a third up. The branch takes the better fitting kind
  # in the next round.
  if {$round > 0} {
    icu_pad_measure
  }
  global_route -start_incremental
  set touched {}
  set removed 0
  set removed_nets {}
  set removed_nodes {}
  set shifts [dict create]
  foreach kind [dict keys $::icu_pad_routed] {
    dict set shifts $kind [icu_pad_foretold $kind]
  }
  foreach inst [$block getInsts] {
    if {![string match clock_pad* [$inst getName]]} {
      continue
    }
    set input [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/X]
    set below [get_full_name $input]
    if {![dict exists $latest $below]} {
      continue
    }
    set kind [[$inst getMaster] getName]
    if {[dict exists $shifts $kind]} {
      set delay [dict get $shifts $kind]
    } else {
      set delay [expr {1.5 * ([icu_arrival $output] - [icu_arrival $input])}]
    }
    set over [expr {[dict get $latest $below] - $aim}]
    set better [expr {$aim - ([dict get $earliest $below] - $delay)}]
    dict for {other shift} $shifts {
      set better [expr {min($better, abs($over - $delay + $shift))}]
    }
    if {$round < $::env(ICU_CLOCK_BALANCE_ROUNDS) - 1 && $over > $::icu_pad_slack &&
        $better < $over - $::icu_pad_slack / 2.0} {
      lappend removed_nodes $below
      set from [[$inst findITerm A] getNet]
      set to [[$inst findITerm X] getNet]
      lappend removed_nets [$from getName]
      foreach iterm [$to getITerms] {
        if {[$iterm getInst] ne $inst} {
          set load [$iterm getInst]
          set kept [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $from
          $load setDoNotTouch $kept
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $to
      incr removed
    }
  }

  # Walk down from the root
  set padded 0
  set queue [lmap root $roots {list $root 0.0}]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item node shift
    if {![dict exists $children $node] || $node in $removed_nodes} {
      continue
    }
    set early [expr {$aim - ([dict get $latest $node] + $shift)}]
    if {$early > $tolerance && ![dict exists $banked $node]} {
      lassign [icu_pad [list [dict get $pin_of $node]] $early [dict get $latest_pin $node]] cells added
      set shift [expr {$shift + $added}]
      lappend touched {*}$cells
      incr padded [expr {[llength $cells] > 0}]
    }

    # Early registers of one net share the cells in front of them
    set group {}
    foreach child [dict get $children $node] {
      if {[dict exists $children $child]} {
        lappend queue [list $child $shift]
      } elseif {$aim - ([dict get $latest $child] + $shift) > $tolerance} {
        lappend group $child [dict get $latest $child]
      }
    }
    if {[llength $group]} {
      set group [lsort -real -decreasing -stride 2 -index 1 $group]
      set needed [expr {$aim - ([lindex $group 1] + $shift)}]
      lassign [icu_pad [lmap {name value} $group {dict get $pin_of $name}] $needed \
        [dict get $pin_of [lindex $group 0]]] cells added
      lappend touched {*}$cells
      incr padded [expr {[llength $cells] > 0}]
    }
  }
  puts [format "clock balance: round %d, aim %.3f ns, %d buffers removed, %d added in front of %d branches" \
    $round $aim $removed [llength $touched] $padded]
  incr added_cells [expr {[llength $touched] - $removed}]
  if {[llength $touched] == 0 && $removed == 0} {
    global_route -end_incremental
    break
  }

  # Route the new cells' nets and the nets they split
  detailed_placement
  set nets {}
  foreach cell $touched {
    foreach iterm [[$block findInst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  foreach name [lsort -unique [concat $nets $removed_nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  icu_balance_extract $spef
  lassign [icu_spread $nominal $::env(RESULTS_DIR)/5_balance_[expr {$round + 1}].csv] low high
  puts [format "clock balance: nominal clk registers at %.3f to %.3f ns, spread %.1f ps" \
    $low $high [expr {1000 * ($high - $low)}]]
}
puts "clock balance: $added_cells buffers in front of nominal branches"
