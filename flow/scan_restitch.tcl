# clk scan chains ordered from the latest clock to the earliest
#
# The chains are stitched by location before global placement
# (flow/scan_stitch.tcl): each runs south and back north through a vertical
# strip, and enters the bank flip-flops (g_bank*.u_bank.*, about 0.7 ns
# behind the nominal registers at the slow corner) from earlier flip-flops
# about ten times per chain. Each such hop needs hold cells for the whole
# offset in shift, while a hop from a later clock to an earlier one needs
# none. On the built tree each clk chain is therefore traced from scan_in to
# scan_out (through buffers, inverters and delay cells) and rewired in this
# order: its bank flip-flops first, bank by bank from the latest mean clock
# arrival to the earliest, then its clk port registers, then the rest. The
# bank flops and port registers keep their old order within each group, and
# the rest keep theirs in windows of ICU_RESTITCH_WINDOW flops, each window
# sorted from its latest clock to its earliest. A chain keeps its
# flip-flops, its length and its ports, and its scan_out port keeps its
# output buffer; a chain whose last flip-flop would drive a port gets it
# swapped inward. The aclk chain is kept as it is. No cell moves here: the
# caller (flow/shift_hold.tcl) buffers the new hops and legalises. The scan
# chain list (scan_chains.txt) is written again with each chain's new ends.
# The group order is that of trial D of the scan order trials
# (runs/scan-order-01.rst); that trial joined the new last flip-flop to the
# port itself and dropped the output buffer, which sign-off's port buffer and
# capacitance checks fail.

proc rs_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc rs_is_flop {inst} { return [expr {[$inst findITerm SCD] ne "NULL"}] }
# The reset port that a net comes from through buffers alone, or ""
proc rs_port_behind {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [rs_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
# A chain never ends on a synchronizer's first stage (the stitch keeps it
# ahead of its second one, flow/scan_stitch.tcl): one that the sort put
# last swaps places with the flop before it
proc rs_is_first_stage {inst} {
  set q [[$inst findITerm Q] getNet]
  return [expr {$q ne "NULL" && [rs_port_behind [[$inst findITerm D] getNet]] in {rst_n aresetn}}]
}
proc rs_keep_synchronizers {order} {
  set last [expr {[llength $order] - 1}]
  if {$last > 0 && [rs_is_first_stage [lindex $order $last]]} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
  }
  return $order
}
proc rs_is_repeater {inst} {
  set m [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $m] || [string match sg13g2_inv_* $m] || [string match sg13g2_dlygate* $m]}]
}
# SCD pins and scan_out ports reached from a net through repeaters
proc rs_reach {net} {
  set scd {}
  set ports {}
  set todo [list $net]
  while {[llength $todo]} {
    set n [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$n getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ports $bterm
      }
    }
    foreach iterm [$n getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend scd $iterm
      } elseif {[rs_is_repeater $inst]} {
        foreach o [$inst getITerms] {
          if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] }
        }
      }
    }
  }
  return [list $scd $ports]
}
proc rs_sweep {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} continue
    set driver [rs_driver $net]
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      if {![rs_is_repeater $cell]} continue
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
      }
      odb::dbInst_destroy $cell
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
}

proc rs_window_sort {flops window scene} {
  set sorted {}
  for {set first 0} {$first < [llength $flops]} {incr first $window} {
    set keyed {}
    set position 0
    foreach inst [lrange $flops $first [expr {$first + $window - 1}]] {
      set pin [dict get $::rs_clock_pins [string map {\\ ""} [$inst getName]]]
      lappend keyed [list [icu_mean_latency $pin $scene] $position $inst]
      incr position
    }
    foreach item [lsort -real -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
      lappend sorted [lindex $item 2]
    }
  }
  return $sorted
}

proc rs_main {} {
set block [ord::get_db_block]
set domains [dict create]
set listed [dict create]
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^(\d+) (\S+) } $line -> index domain]} {
    dict set domains $index $domain
    dict set listed $index $line
  }
}
close $file

set ::rs_port_regs [dict create]
uplevel #0 [list source $::env(ICU_FLOW)/clock_latency.tcl]
foreach pin [icu_port_register_clock_pins clk] {
  dict set ::rs_port_regs [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] 1
}
puts "restitch: [dict size $::rs_port_regs] clk port registers"
set ::rs_clock_pins [dict create]
foreach pin [icu_register_clock_pins clk] {
  dict set ::rs_clock_pins [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] $pin
}
# banks by their flops' mean clock arrival, latest first
set ::rs_bank_rank [dict create]
set scene [lindex [sta::scenes] end]
set arrivals {}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*" g_bank*] {
  regexp {^g_bank\[(\d+)\]} [get_full_name $sram] -> bank
  lappend arrivals [list $bank [icu_mean_latency [icu_register_clock_pins clk "g_bank\\\[$bank\\\].u_bank.*"] [$scene name]]]
}
set rank 0
foreach pair [lsort -real -decreasing -index 1 $arrivals] {
  dict set ::rs_bank_rank [lindex $pair 0] $rank
  puts [format "restitch: bank %2d rank %2d mean arrival %.3f ns in %s" [lindex $pair 0] $rank [lindex $pair 1] [$scene name]]
  incr rank
}
set report {}
set listing {}
dict for {index domain} $domains {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set chain {}
  set net $in_net
  while 1 {
    lassign [rs_reach $net] scd ports
    if {[llength $ports]} {
      if {[lindex $ports 0] ne $out_port || [llength $scd]} {
        error "restitch: chain $index ends at [[lindex $ports 0] getName] with [llength $scd] more"
      }
      break
    }
    if {[llength $scd] != 1} {
      error "restitch: chain $index, [llength $scd] scan inputs after [llength $chain] flops"
    }
    set inst [[lindex $scd 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { error "restitch: [$inst getName] has no Q net" }
  }
  if {$domain ne "clk"} {
    lappend report "$index $domain [llength $chain] kept"
    lappend listing [dict get $listed $index]
    continue
  }
  set head {}
  set tail {}
  set ports {}
  foreach inst $chain {
    if {[string match {g_bank*.u_bank.*} [$inst getName]]} {
      lappend tail $inst
    } elseif {[dict exists $::rs_port_regs [string map {\\ ""} [$inst getName]]]} {
      lappend ports $inst
    } else {
      lappend head $inst
    }
  }
  # The rest keeps its order by place in windows of a few flops, each
  # window from its latest clock to its earliest, so that most of its hops
  # also go from a later clock to an earlier one while the wiring stays local
  set head [rs_window_sort $head $::env(ICU_RESTITCH_WINDOW) [$scene name]]

  # latest clocks first: bank flops, then port registers, then the rest,
  # so that every change of group goes from a later clock to an earlier one
  set keyed {}
  set position 0
  foreach inst $tail {
    regexp {^g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    lappend keyed [list [dict get $::rs_bank_rank $bank] $position $inst]
    incr position
  }
  set tail {}
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  foreach item $keyed {
    lappend tail [lindex $item 2]
  }
  set order [rs_keep_synchronizers [concat $tail $ports $head]]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [llength [[[[lindex $order $last] findITerm Q] getNet] getBTerms]] > 0} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    incr last -1
  }
  # entries into bank flops before and after
  set before 0
  set previous ""
  foreach inst $chain {
    set is_bank [string match {g_bank*.u_bank.*} [$inst getName]]
    if {$is_bank && $previous ne "" && !$previous} { incr before }
    set previous $is_bank
  }
  # rewire: every SCD off its net, then onto the new predecessor's Q net
  set held {}
  foreach inst $order {
    if {[$inst isDoNotTouch]} { lappend held $inst; $inst setDoNotTouch 0 }
    foreach pin {SCD Q} {
      set n [[$inst findITerm $pin] getNet]
      if {$n ne "NULL" && [$n isDoNotTouch]} { lappend held $n; $n setDoNotTouch 0 }
    }
  }
  set old_nets {}
  foreach inst $order {
    set scd [$inst findITerm SCD]
    lappend old_nets [$scd getNet]
    $scd disconnect
  }
  # The port keeps its output buffer, whose input moves to the new last flop
  set port_driver [rs_driver [$out_port getNet]]
  if {$port_driver eq "NULL" || ![rs_is_repeater [$port_driver getInst]]} {
    error "restitch: scan_out\[$index\] has no output buffer"
  }
  set out_buffer [$port_driver getInst]
  set out_input {}
  foreach iterm [$out_buffer getITerms] {
    if {[$iterm isInputSignal]} { lappend out_input $iterm }
  }
  if {[llength $out_input] != 1} {
    error "restitch: output buffer [$out_buffer getName] has [llength $out_input] inputs"
  }
  set out_input [lindex $out_input 0]
  set old_out [$out_input getNet]
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set kept_buffer [$out_buffer isDoNotTouch]
  $out_buffer setDoNotTouch 0
  $out_input disconnect
  $out_input connect $previous
  $out_buffer setDoNotTouch $kept_buffer
  foreach object $held { catch { $object setDoNotTouch 1 } }
  foreach n [lsort -unique [concat $old_nets [list $old_out]]] {
    if {$n ne $previous && $n ne $in_net} { rs_sweep $n }
  }
  if {[llength [$previous getBTerms]] != 0} {
    error "restitch: chain $index ends on a flop that drives a port"
  }
  lassign [rs_reach $previous] scd reached
  if {[llength $scd] || [llength $reached] != 1 || [lindex $reached 0] ne $out_port} {
    error "restitch: chain $index does not end at scan_out\[$index\] through its buffer"
  }
  set after 0
  set previous ""
  foreach inst $order {
    set is_bank [string match {g_bank*.u_bank.*} [$inst getName]]
    if {$is_bank && $previous ne "" && !$previous} { incr after }
    set previous $is_bank
  }
  lappend listing "$index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  lappend report "$index $domain [llength $order] [llength $tail] bank flops, [llength $ports] port registers, entries into bank flops $before to $after"
}
foreach line $report { puts "restitch: chain $line" }
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# chain clock flops first last"
puts $file [join $listing \n]
close $file
}
rs_main
