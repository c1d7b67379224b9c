# Functional ECO in metal: the added logic is made of spare cells
#
# The added logic comes from a synthesis that allows only the spare kinds.
# Each mapped cell takes the free spare of its kind nearest the centre of its
# connections, a flop only a spare whose clock traces to its own port. No
# cell is added, moved, resized or removed, and fill stays, so only the nets
# whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

set ::clock_tree_built 1
read_sdc $::env(ICU_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco_start.spef

source $::env(ICU_FLOW)/eco_join.tcl
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ICU_SPARE_REACH) * $dbu)}]
global_route -start_incremental

set ::eco_redrive [dict create]
if {[info exists ::env(ICU_ECO_FOUND)] && $::env(ICU_ECO_FOUND) ne ""} {
  source $::env(ICU_ECO_FOUND)
}
source $::env(ICU_ECO_CELLS)
source $::env(ICU_ECO_JOIN)

# A spare and its tie nets are dont_touch against the repairs, which this
# change lifts for the one connection it makes
proc eco_reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if {$net ne "NULL"} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
  }
  $inst setDoNotTouch $kept
}

# Spare kinds by master
set kind_of {
  sg13g2_nand2_1 nand sg13g2_nor2_1 nor sg13g2_inv_1 inv sg13g2_a21oi_1 aoi sg13g2_o21ai_1 oai
  sg13g2_mux2_1 mux sg13g2_xor2_1 xor sg13g2_buf_4 buf sg13g2_dlygate4sd3_1 dly sg13g2_dfrbp_1 flop
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port behind a flop, through buffers and inverters alone, and the
# aclk root's alignment cells. A clock gate, a bank's delayed root or the
# port registers' buffer ends the trace.
proc eco_spare_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {!([regexp {^sg13g2_(buf|inv)_} $master] ||
          ([string match sg13g2_dlygate* $master] && [string match aclk_align* [$cell getName]])) ||
        [regexp {clock_root|clock_delay|port_clock_lift} [$cell getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# A spare is free while its logic inputs hang on its own cluster's ties and
# its logic output drives nothing
proc eco_spare_free {inst cluster} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SCD SCE Q Q_N}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [eco_driver $net]}]
      if {$driver eq "NULL" || ![string match "spare_${cluster}_tie*" [[$driver getInst] getName]]} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Pool of free spares by kind; flops by the port their clock traces to
set pool [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_([a-z]+)\d+$} [$inst getName] -> cluster kind] || [string match tie* $kind]} {
    continue
  }
  incr spare_count
  if {![eco_spare_free $inst $cluster]} {
    continue
  }
  if {[string match *flop $kind]} {
    set port [eco_spare_clock $inst]
    if {$port eq ""} {
      eco_note "[$inst getName] is left out: its clock traces to no port through buffers alone"
      continue
    }
    set kind "flop_$port"
  }
  dict lappend pool $kind $inst
}
if {$spare_count == 0} {
  error "eco: the layout has no spare cells"
}
if {[info exists ::env(ICU_SPARE_POOL_CUT)] && $::env(ICU_SPARE_POOL_CUT) ne ""} {
  # A cut-down pool, to see the script stop when a kind runs out
  dict for {kind spares} $pool {
    dict set pool $kind [lrange $spares 0 [expr {$::env(ICU_SPARE_POOL_CUT) - 1}]]
  }
}
eco_note "free spares: [join [lmap kind [lsort [dict keys $pool]] {format "%s %d" $kind [llength [dict get $pool $kind]]}] {, }]"

# Mapped cells and the nets of the added logic
set port_dir [dict create]
foreach port $::eco_ports {
  dict set port_dir [lindex $port 0] [lindex $port 1]
}
set cells {}
set net_pins [dict create]
set tie_nets {}
foreach entry $::eco_cells {
  lassign $entry master name pins
  if {$master in {sg13g2_tiehi sg13g2_tielo}} {
    lappend tie_nets [lindex $pins 1]
    continue
  }
  if {![dict exists $kind_of $master]} {
    error "eco: $name is a $master, which no spare provides"
  }
  set kind [dict get $kind_of $master]
  if {$kind eq "flop"} {
    set clock [dict get $pins CLK]
    if {![dict exists $::eco_bound $clock] && $clock ni {clk aclk}} {
      error "eco: flop $name is clocked by $clock, which is no clock port"
    }
    set kind "flop_$clock"
  }
  lappend cells [list $name $kind $pins]
  foreach {pin net_name} $pins {
    dict lappend net_pins $net_name [list $name $pin]
  }
}

# A tie of the added logic may only hold flop resets, which the spare's own
# tie cell holds already
foreach net_name $tie_nets {
  foreach load [dict get $net_pins $net_name] {
    if {[lindex $load 1] ne "RESET_B"} {
      error "eco: the tie net $net_name of the added logic reaches [join $load /], which no spare tie holds"
    }
  }
}

# Existing pins on each net of the added logic: the bound nets' cells and the
# pins that the added outputs re-drive
proc eco_existing_points {net_name} {
  set points {}
  if {[dict exists $::eco_bound $net_name]} {
    foreach iterm [[dict get $::eco_bound $net_name] getITerms] {
      if {[[$iterm getInst] isPlaced]} {
        lappend points [eco_centre [$iterm getInst]]
      }
    }
  }
  if {[dict exists $::eco_redrive $net_name]} {
    foreach action [dict get $::eco_redrive $net_name] {
      switch [lindex $action 0] {
        loads - net {
          foreach iterm [[lindex $action 1] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
              lappend points [eco_centre [$iterm getInst]]
            }
          }
        }
        pin {
          lappend points [eco_centre [lindex $action 1]]
        }
      }
    }
  }
  return $points
}
set fixed_points [dict create]
dict for {net_name pins} $net_pins {
  if {$net_name ni [concat clk aclk $tie_nets]} {
    dict set fixed_points $net_name [eco_existing_points $net_name]
  }
}

# Aim of a cell: the centre of its nets' existing pins and of the places
# already found for its added neighbours
proc eco_aim {name pins places} {
  set xs {}
  set ys {}
  foreach {pin net_name} $pins {
    if {![dict exists $::fixed_points $net_name]} {
      continue
    }
    foreach point [dict get $::fixed_points $net_name] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    foreach other [dict get $::net_pins $net_name] {
      set other_name [lindex $other 0]
      if {$other_name ne $name && [dict exists $places $other_name]} {
        lappend xs [lindex [dict get $places $other_name] 0]
        lappend ys [lindex [dict get $places $other_name] 1]
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set ::fixed_points $fixed_points
set ::net_pins $net_pins
set aims [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach cell $cells {
    lassign $cell name kind pins
    set aim [eco_aim $name $pins $aims]
    if {$aim ne ""} {
      dict set aims $name $aim
    }
  }
}
foreach cell $cells {
  if {![dict exists $aims [lindex $cell 0]]} {
    error "eco: no place found for [lindex $cell 0]"
  }
}

# Nearest free spare of the kind within reach; flops first, then the rest,
# then a second round from the places of the first
proc eco_nearest {kind x y taken} {
  set best ""
  set best_distance 0
  if {![dict exists $::pool $kind]} {
    return ""
  }
  foreach spare [dict get $::pool $kind] {
    if {[dict exists $taken [$spare getName]]} {
      continue
    }
    lassign [eco_centre $spare] u v
    set distance [expr {abs($x - $u) + abs($y - $v)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
set ::pool $pool
set order [concat [lsearch -all -inline -glob -index 1 $cells flop_*] [lsearch -all -inline -not -glob -index 1 $cells flop_*]]
set assigned [dict create]
set taken [dict create]
for {set round 0} {$round < 2} {incr round} {
  set places [dict create]
  if {$round > 0} {
    dict for {name spare} $assigned {
      dict set places $name [eco_centre $spare]
    }
  }
  foreach cell $order {
    lassign $cell name kind pins
    set aim [expr {$round == 0 ? [dict get $aims $name] : [eco_aim $name $pins $places]}]
    if {[dict exists $assigned $name]} {
      dict unset taken [[dict get $assigned $name] getName]
    }
    lassign $aim x y
    lassign [eco_nearest $kind $x $y $taken] spare distance
    if {$spare eq "" || $distance > $reach} {
      error [format "eco: no free %s spare within %.0f um of (%.1f, %.1f) um for %s" \
        $kind $::env(ICU_SPARE_REACH) [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]
    }
    dict set assigned $name $spare
    dict set taken [$spare getName] $name
    dict set places $name [eco_centre $spare]
    dict set aims $name $aim
  }
}

# The greedy choice leaves chains of gates that zigzag between clusters. A
# few passes then move each cell to the free spare of its kind, or swap it
# with an assigned one, wherever that shortens the spans of its nets.
proc eco_span {net_name places} {
  set xs {}
  set ys {}
  foreach point [dict get $::fixed_points $net_name] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  foreach pin [dict get $::net_pins $net_name] {
    set name [lindex $pin 0]
    if {[dict exists $places $name]} {
      lappend xs [lindex [dict get $places $name] 0]
      lappend ys [lindex [dict get $places $name] 1]
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc eco_cost {names places} {
  set nets {}
  foreach name $names {
    foreach {pin net_name} [dict get $::cell_pins $name] {
      if {[dict exists $::fixed_points $net_name] && $net_name ni $nets} {
        lappend nets $net_name
      }
    }
  }
  set cost 0
  foreach net_name $nets {
    incr cost [eco_span $net_name $places]
  }
  return $cost
}
set ::cell_pins [dict create]
set kind_of_cell [dict create]
foreach cell $cells {
  dict set ::cell_pins [lindex $cell 0] [lindex $cell 2]
  dict set kind_of_cell [lindex $cell 0] [lindex $cell 1]
}
set places [dict create]
dict for {name spare} $assigned {
  dict set places $name [eco_centre $spare]
}
set before [eco_cost [dict keys $assigned] $places]
for {set pass 0} {$pass < 4} {incr pass} {
  set improved 0
  foreach cell $order {
    lassign $cell name kind pins
    set current [dict get $assigned $name]
    set best_cost [eco_cost [list $name] $places]
    set best ""
    foreach spare [dict get $pool $kind] {
      if {$spare eq $current} {
        continue
      }
      set trial $places
      dict set trial $name [eco_centre $spare]
      set holder ""
      if {[dict exists $taken [$spare getName]]} {
        set holder [dict get $taken [$spare getName]]
        if {![dict exists $assigned $holder]} {
          continue
        }
        dict set trial $holder [eco_centre $current]
        set cost [expr {[eco_cost [list $name $holder] $trial] - [eco_cost [list $holder] $places]}]
      } else {
        set cost [eco_cost [list $name] $trial]
      }
      lassign [dict get $aims $name] x y
      lassign [eco_centre $spare] u v
      if {$cost < $best_cost && abs($x - $u) + abs($y - $v) <= $reach} {
        set best_cost $cost
        set best [list $spare $holder]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best spare holder
    dict unset taken [$current getName]
    if {$holder ne ""} {
      dict set assigned $holder $current
      dict set taken [$current getName] $holder
      dict set places $holder [eco_centre $current]
    }
    dict set assigned $name $spare
    dict set taken [$spare getName] $name
    dict set places $name [eco_centre $spare]
    incr improved
  }
  if {$improved == 0} {
    break
  }
}
eco_note [format "spans of the added logic's nets: %.0f um after the nearest choice, %.0f um after %d passes" \
  [expr {$before / double($dbu)}] [expr {[eco_cost [dict keys $assigned] $places] / double($dbu)}] [expr {$pass + 1}]]

# Nets of the added logic: bound ports take the existing net, a flop's output
# its spare's scan net, and the rest new nets
set nets [dict create]
set flop_q [dict create]
foreach cell $cells {
  lassign $cell name kind pins
  if {[string match flop_* $kind]} {
    set q [[[dict get $assigned $name] findITerm Q] getNet]
    if {$q eq "NULL"} {
      error "eco: spare [[dict get $assigned $name] getName] has no scan net on Q"
    }
    dict set flop_q [dict get $pins Q] $q
  }
}
dict for {net_name pins} $net_pins {
  if {$net_name in [concat clk aclk $tie_nets]} {
    continue
  }
  if {[dict exists $::eco_bound $net_name]} {
    dict set nets $net_name [dict get $::eco_bound $net_name]
  } elseif {[dict exists $flop_q $net_name]} {
    dict set nets $net_name [dict get $flop_q $net_name]
  } elseif {[dict exists $port_dir $net_name] && [dict get $port_dir $net_name] eq "input"} {
    error "eco: input $net_name of the added logic is not bound"
  } else {
    set plain [string map {[ _ ] ""} $net_name]
    if {![string match "$::env(ICU_ECO_NAME)_*" $plain]} {
      set plain "$::env(ICU_ECO_NAME)_$plain"
    }
    dict set nets $net_name [odb::dbNet_create $block $plain]
  }
}

# Pins of the spares move from their ties to the added logic's nets. A flop
# keeps its clock leaf, its tied reset and its scan pins.
foreach cell $cells {
  lassign $cell name kind pins
  set spare [dict get $assigned $name]
  foreach {pin net_name} $pins {
    if {$net_name in [concat clk aclk $tie_nets]} {
      if {$pin eq "CLK" && [eco_spare_clock $spare] ne $net_name} {
        error "eco: [$spare getName] is not clocked from $net_name"
      }
      if {$pin eq "RESET_B"} {
        set driver [eco_driver [[$spare findITerm RESET_B] getNet]]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
          error "eco: the reset pin of [$spare getName] is not tied high"
        }
      }
      continue
    }
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$spare getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set net [dict get $nets $net_name]
    if {$old eq $net} {
      continue
    }
    if {$old ne "NULL"} {
      eco_touch $old
    }
    eco_reconnect $iterm $net
    eco_touch $net
  }
}

# Re-driven loads, pins and nets, as in the all-layer ECO
set used [dict values $assigned]
set moved 0
dict for {port actions} $::eco_redrive {
  if {![dict exists $nets $port]} {
    error "eco: output $port of the added logic drives nothing"
  }
  set target [dict get $nets $port]
  foreach action $actions {
    switch [lindex $action 0] {
      loads {
        set net [lindex $action 1]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [$iterm getInst] in $used || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
          }
          eco_reconnect $iterm $target
          incr moved
          eco_note "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$net getName] to $port"
        }
        eco_touch $net
      }
      pin {
        lassign $action kind inst pin
        set iterm [$inst findITerm $pin]
        eco_touch [$iterm getNet]
        eco_note "[$inst getName]/$pin moves from [[$iterm getNet] getName] to $port"
        eco_reconnect $iterm $target
        incr moved
      }
      net {
        set net [lindex $action 1]
        set driver [eco_driver $target]
        eco_reconnect $driver $net
        if {[llength [$target getITerms]] == 0} {
          dict unset ::eco_touched [$target getName]
          odb::dbNet_destroy $target
        }
        dict set nets $port $net
        eco_note "$port drives [$net getName]"
        incr moved
      }
    }
  }
}

# Pins that read a tree-bound port take the nearest net of that buffer tree
# with room under the fanout limit, or else a free spare buffer that takes
# over the tree's load nearest to them
proc eco_tree_nets {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $tree
}
proc eco_input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set splits 0
dict for {port net} $::eco_bound {
  if {![dict exists $::eco_tree $port] || ![dict exists $net_pins $port]} {
    continue
  }
  set readers {}
  foreach reader [dict get $net_pins $port] {
    lassign $reader name pin
    set iterm [[dict get $assigned $name] findITerm $pin]
    eco_reconnect $iterm NULL
    lappend readers $iterm
  }
  foreach iterm $readers {
    lassign [eco_centre [$iterm getInst]] x y
    set best ""
    set best_distance 0
    foreach candidate [eco_tree_nets $net] {
      if {[eco_input_loads $candidate] >= $fanout_limit} {
        continue
      }
      set distances {}
      foreach other [$candidate getITerms] {
        lassign [eco_centre [$other getInst]] u v
        lappend distances [expr {abs($x - $u) + abs($y - $v)}]
      }
      set distance [tcl::mathfunc::min {*}$distances]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lassign [eco_nearest buf $x $y $taken] buffer distance
      if {$buffer eq "" || $distance > $reach} {
        error "eco: the tree of $port is full and no free spare buffer lies within reach"
      }
      set nearest ""
      set nearest_distance 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] in {CLK SCD SCE} || [$load getInst] in $used} {
          continue
        }
        lassign [eco_centre [$load getInst]] u v
        set distance [expr {abs($x - $u) + abs($y - $v)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $load
          set nearest_distance $distance
        }
      }
      set best [odb::dbNet_create $block "$::env(ICU_ECO_NAME)_split[incr splits]"]
      set input [$buffer findITerm A]
      eco_touch [$input getNet]
      eco_reconnect $input $net
      eco_reconnect [$buffer findITerm X] $best
      eco_reconnect $nearest $best
      dict set taken [$buffer getName] "split of $port"
      dict set assigned "split$splits" $buffer
      lappend used $buffer
      eco_touch $net
      eco_note "[[$nearest getInst] getName]/[[$nearest getMTerm] getName] moves from [$net getName] behind the spare buffer [$buffer getName]"
    }
    eco_reconnect $iterm $best
    eco_touch $best
    if {$best ne $net} {
      eco_note "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads $port from [$best getName]"
    }
  }
}

# Long nets get a spare buffer next to their driver
#
# A spare gate is a weak cell, and ECO B's nets run several hundred um
# between clusters and the register file, where a nor2_1 or o21ai_1 reaches
# the slew limit at about 1 mm of wire. Where a net that a spare drives spans
# more than ICU_SPARE_BUFFER um, the free spare buffer nearest that driver,
# if it lies within 150 um, takes over all its loads. The slew check after
# routing judges the rest.
set buffer_span [expr {round($::env(ICU_SPARE_BUFFER) * $dbu)}]
set buffer_reach [expr {round(150 * $dbu)}]
set buffered 0
foreach name [lsort [dict keys $::eco_touched]] {
  set net [dict get $::eco_touched $name]
  if {[string match spare_*_tie* $name] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [eco_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $buffer_span} {
    continue
  }
  if {[$driver getInst] ni $used} {
    continue
  }
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend readers $iterm
    }
  }
  lassign [eco_centre [$driver getInst]] x y
  lassign [eco_nearest buf $x $y $taken] buffer distance
  if {$buffer eq "" || $distance > $buffer_reach} {
    eco_note [format "%s spans %.0f um, and no free spare buffer lies within %.0f um of its driver" \
      $name [expr {$span / double($dbu)}] [expr {$buffer_reach / double($dbu)}]]
    continue
  }
  set behind [odb::dbNet_create $block "[string map {\\ "" [ _ ] ""} $name]_spare_buffered"]
  set input [$buffer findITerm A]
  eco_touch [$input getNet]
  eco_reconnect $input $net
  eco_reconnect [$buffer findITerm X] $behind
  foreach iterm $readers {
    eco_reconnect $iterm $behind
  }
  eco_touch $behind
  dict set taken [$buffer getName] "buffer of $name"
  dict set assigned "buffer_of_$name" $buffer
  lappend used $buffer
  incr buffered
  eco_note [format "%s spans %.0f um: %d of its pins behind the spare buffer %s, %.0f um from its driver" \
    $name [expr {$span / double($dbu)}] [llength $readers] [$buffer getName] [expr {$distance / double($dbu)}]]
}

# Hold between the clocks
#
# No repair may add a cell here. A path from one clock into the other shares
# no clock cell between launch and capture, and sign-off's fast corner, with
# its wires at the low and the high end of their spread, put such a path
# 0.19 ns under the hold slack that the flow's extraction shows (an aclk
# request register into core_error through ECO B's spares). So every
# endpoint that a path through the added gates reaches from the other clock
# with less than ICU_SPARE_HOLD_MARGIN ns of hold slack on estimated wires
# takes the nearest free spare delay cell in front of its pin. Paths through
# the existing logic alone had their cells from the base's repairs.
estimate_parasitics -placement
set added_nets {}
foreach spare $used {
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "Q"} {
      lappend added_nets [get_nets [string map {\\ ""} [[$iterm getNet] getName]]]
    }
  }
}
set delayed 0
foreach path [find_timing_paths -path_delay min -through $added_nets -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(ICU_SPARE_HOLD_MARGIN)] {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch eq "" || $capture eq "" || [get_name $launch] eq [get_name $capture]} {
    continue
  }
  set pin [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  lassign [eco_centre [$iterm getInst]] x y
  lassign [eco_nearest dly $x $y $taken] delay distance
  if {$delay eq "" || $distance > $reach} {
    error [format "eco: no free dly spare within %.0f um of %s, whose hold slack is %.3f ns" \
      $::env(ICU_SPARE_REACH) [get_full_name $pin] [get_property $path slack]]
  }
  set name [string map {\\ "" [ _ ] "" / _ $ ""} [get_full_name $pin]]
  set behind [odb::dbNet_create $block "${name}_hold_delayed"]
  set input [$delay findITerm A]
  eco_touch [$input getNet]
  eco_reconnect $input $net
  eco_reconnect [$delay findITerm X] $behind
  eco_reconnect $iterm $behind
  eco_touch $net
  eco_touch $behind
  dict set taken [$delay getName] "delay of [get_full_name $pin]"
  dict set assigned "delay_of_$name" $delay
  lappend used $delay
  incr delayed
  eco_note [format "%s: hold slack %.3f ns from %s, behind the spare delay cell %s, %.0f um away" \
    [get_full_name $pin] [get_property $path slack] [get_name $launch] [$delay getName] \
    [expr {$distance / double($dbu)}]]
}
eco_note "$delayed endpoints behind spare delay cells"

# Every logic pin of a used spare is on a net, and its tie cells drive what
# is left of their loads
foreach spare $used {
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$spare getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
eco_note "[llength $cells] mapped cells on spares, $splits spare buffers for full trees, $buffered for long nets, $delayed delay cells for hold; $moved existing pins re-driven"

set file [open $::env(REPORTS_DIR)/eco_spares_used.txt w]
puts $file [join [lsort [lmap spare $used {$spare getName}]] \n]
close $file

# Wires of every net whose pins changed go; the rest of the routing stays
set rerouted 0
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
eco_note "$rerouted nets to route again: [join [lsort [dict keys $::eco_touched]] {, }]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
eco_note "antenna violations after routing: [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]"

# Assignment table, with the routed length of the net that each spare drives
set table [open $::env(REPORTS_DIR)/eco_spares.txt w]
puts $table "# cell master spare cluster clock aim_distance_um output_wire_um"
proc eco_output_length {spare} {
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        return [format %.1f [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
      }
      return 0.0
    }
  }
  return -
}
foreach cell $order {
  lassign $cell name kind pins
  set spare [dict get $assigned $name]
  lassign [dict get $aims $name] x y
  lassign [eco_centre $spare] u v
  regexp {^spare_(c\d+)_} [$spare getName] -> cluster
  set clock [expr {[string match flop_* $kind] ? [eco_spare_clock $spare] : "-"}]
  puts $table [format "%s %s %s %s %s %.1f %s" [string map {" " _} $name] [[$spare getMaster] getName] \
    [$spare getName] $cluster $clock [expr {(abs($x - $u) + abs($y - $v)) / double($dbu)}] [eco_output_length $spare]]
}
dict for {name spare} $assigned {
  if {[string match split* $name] || [string match buffer_of_* $name] || [string match delay_of_* $name]} {
    regexp {^spare_(c\d+)_} [$spare getName] -> cluster
    puts $table [format "%s %s %s %s - - %s" [string map {" " _} $name] [[$spare getMaster] getName] \
      [$spare getName] $cluster [eco_output_length $spare]]
  }
}
close $table

# Lengths of the rerouted nets
set file [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $file "# net wire_um"
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  puts $file [format "%s %.1f" $name [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]]
}
close $file

# Timing on the extracted wires, worst of all and through the changed nets.
# The timer keeps the start's parasitics until the new extraction is read.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
read_spef $::env(RESULTS_DIR)/5_eco.spef
set changed [get_nets -quiet [lmap name [dict keys $::eco_touched] {string map {\\ ""} $name}]]
foreach scene [sta::scenes] {
  set name [$scene name]
  with_output_to_variable text {report_checks -path_delay max -scene $name -through $changed -format end -digits 3}
  eco_note "setup through the changed nets, $name:\n$text"
  with_output_to_variable text {report_checks -path_delay min -scene $name -through $changed -format end -digits 3}
  eco_note "hold through the changed nets, $name:\n$text"
}
report_worst_slack -max
report_worst_slack -min
close $::eco_log

check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
