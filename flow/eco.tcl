# Functional ECO on the routed database of the previous revision
#
# The added logic comes from its own synthesis as a list of cells whose ports
# are bound to nets of the routed design by the ECO's join script. That script
# also names the nets and pins that the new logic re-drives. Every existing
# cell stays where it is; new cells are placed beside their fan-in, new flops
# become scan flops on a free ungated clk leaf and join the nearest clk chain,
# and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

# The project's constraints as sign-off reads them, with the tree built. The
# start database's written SDC carries the same derates and gives the same
# slack; the repairs see less delay than sign-off because sign-off times the
# slow corner with 12% more wire capacitance (tools/eco_route.tcl).
set ::clock_tree_built 1
read_sdc $::env(ICU_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco_start.spef

source $::env(ICU_FLOW)/eco_join.tcl

# Fillers go before the edits, and the router keeps the present wires
remove_fillers
global_route -start_incremental

set ::eco_redrive [dict create]
if {[info exists ::env(ICU_ECO_FOUND)] && $::env(ICU_ECO_FOUND) ne ""} {
  source $::env(ICU_ECO_FOUND)
}
source $::env(ICU_ECO_CELLS)
source $::env(ICU_ECO_JOIN)

# Added cells. Flops become their scan twins, as in the base flow.
set flops {}
set added {}
set nets [dict create]
foreach entry $::eco_cells {
  lassign $entry master_name name pins
  regsub {^sg13g2_df} $master_name sg13g2_sdf master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: an instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
  foreach {pin net_name} $pins {
    dict lappend nets $net_name [list $inst $pin]
  }
}

# Nets of the added logic: bound ports take the existing net, outputs and
# internal wires get new nets. The clock is connected flop by flop below.
set port_dir [dict create]
foreach port $::eco_ports {
  dict set port_dir [lindex $port 0] [lindex $port 1]
}
set new_net [dict create]
dict for {net_name pins} $nets {
  if {$net_name eq "clk"} {
    continue
  }
  if {[dict exists $::eco_bound $net_name]} {
    set net [dict get $::eco_bound $net_name]
  } elseif {[dict exists $port_dir $net_name] && [dict get $port_dir $net_name] eq "input"} {
    error "eco: input $net_name of the added logic is not bound"
  } else {
    # Output ports of the added logic are bus bits; their nets get plain names
    set name [string map {[ _ ] ""} $net_name]
    if {![string match "$::env(ICU_ECO_NAME)_*" $name]} {
      set name "$::env(ICU_ECO_NAME)_$name"
    }
    set net [odb::dbNet_create $block $name]
    dict set new_net $net_name $net
  }
  foreach pin $pins {
    lassign $pin inst pin_name
    [$inst findITerm $pin_name] connect $net
  }
  eco_touch $net
}

# Re-driven loads, pins and nets
proc eco_scan_only {net depth} {
  if {$depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    if {[eco_is_buffer $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [eco_scan_only $out [expr {$depth + 1}]]} {
        continue
      }
    }
    return 0
  }
  return 1
}

set moved 0
dict for {port actions} $::eco_redrive {
  if {![dict exists $new_net $port]} {
    error "eco: output $port of the added logic drives nothing"
  }
  set target [dict get $new_net $port]
  foreach action $actions {
    switch [lindex $action 0] {
      loads {
        set net [lindex $action 1]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [$iterm getInst] in $added} {
            continue
          }
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD"} {
            continue
          }
          if {[eco_is_buffer $inst] && [eco_scan_only [[$inst findITerm X] getNet] 0]} {
            continue
          }
          $iterm disconnect
          $iterm connect $target
          incr moved
          eco_note "[$inst getName]/$pin moves from [$net getName] to $port"
        }
        eco_touch $net
      }
      pin {
        lassign $action kind inst pin
        set iterm [$inst findITerm $pin]
        eco_touch [$iterm getNet]
        eco_note "[$inst getName]/$pin moves from [[$iterm getNet] getName] to $port"
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
      net {
        set net [lindex $action 1]
        set driver [eco_driver $target]
        $driver disconnect
        $driver connect $net
        if {[llength [$target getITerms]] == 0} {
          dict unset ::eco_touched [$target getName]
          odb::dbNet_destroy $target
        }
        dict set new_net $port $net
        eco_note "$port drives [$net getName]"
        incr moved
      }
    }
  }
}
eco_note "[llength $added] cells added, [llength $flops] of them flops; $moved existing pins re-driven"

# Places beside the fan-in: the centre of the existing cells on each added
# cell's nets, then a few passes that pull cells with only added neighbours
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set place [dict create]
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell in $added || ![$cell isPlaced]} {
        continue
      }
      lassign [eco_centre $cell] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[dict exists $place [$inst getName]] && $pass == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName] && [dict exists $place $name]} {
          lassign [dict get $place $name] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $place [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Pins of tree-bound ports move to the nearest net of the same buffer tree
# with room, since the base nets are loaded up to the fanout limit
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
# Where every net of a tree is full, a new buffer on the tree's first net
# takes over that net's load nearest to the added cell and gives the added
# cells room. The moved load is an existing pin reconnected, as allowed.
proc eco_split_net {net x y} {
  set block [ord::get_db_block]
  set nearest ""
  set nearest_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE} || [$iterm getInst] in $::eco_added} {
      continue
    }
    lassign [eco_centre [$iterm getInst]] u v
    set distance [expr {abs($x - $u) + abs($y - $v)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "eco: no load of [$net getName] can move behind a buffer"
  }
  set index [incr ::eco_split_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "$::env(ICU_ECO_NAME)_split$index"]
  set out [odb::dbNet_create $block "$::env(ICU_ECO_NAME)_split${index}_net"]
  lassign [eco_centre [$nearest getInst]] u v
  $buffer setOrient R0
  $buffer setLocation [expr {($x + $u) / 2}] [expr {($y + $v) / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::eco_added $buffer
  dict set ::place [$buffer getName] [list [expr {($x + $u) / 2}] [expr {($y + $v) / 2}]]
  eco_note "[[$nearest getInst] getName]/[[$nearest getMTerm] getName] moves from [$net getName] behind the new buffer [$buffer getName]"
  $nearest disconnect
  $nearest connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  eco_touch $net
  eco_touch $out
  return $out
}
set ::eco_split_count 0
set ::eco_added $added
set ::place $place

dict for {port net} $::eco_bound {
  if {![dict exists $::eco_tree $port] || ![dict exists $nets $port]} {
    continue
  }
  foreach pin [dict get $nets $port] {
    lassign $pin inst pin_name
    [$inst findITerm $pin_name] disconnect
  }
  set tree [eco_tree_nets $net]
  foreach pin [dict get $nets $port] {
    lassign $pin inst pin_name
    set iterm [$inst findITerm $pin_name]
    lassign [dict get $place [$inst getName]] x y
    set best ""
    set best_distance 0
    foreach candidate $tree {
      if {[eco_input_loads $candidate] >= $fanout_limit} {
        continue
      }
      set xs {}
      foreach other [$candidate getITerms] {
        lassign [eco_centre [$other getInst]] u v
        lappend xs [expr {abs($x - $u) + abs($y - $v)}]
      }
      set distance [tcl::mathfunc::min {*}$xs]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best [eco_split_net $net $x $y]
      set tree [eco_tree_nets $net]
    }
    $iterm connect $best
    eco_touch $best
    if {$best ne $net} {
      eco_note "[$inst getName]/$pin_name reads $port from [$best getName]"
    }
  }
}

set added $::eco_added
set place $::place

# A leaf takes new flops up to six sinks. Filled to the fanout limit of 8,
# five of them on one leaf broke the clock slew limit at the typical corner
# (151 ps against 150, release 1.2's first clean build).
set leaf_limit 6

# Clock leaves: nets whose loads are all flop clock pins, driven by the tree
# from the clk port through buffers and inverters alone, so never under a
# clock gate or a bank's delayed root, with room under the fanout limit. The
# port registers' leaves are left out too: their own buffer puts them at the
# top of the nominal band, and flops added there arrived a few fs past it.
# So are the spare flops' lifted leaves, whose buffer makes them late: four
# flops added to one arrived 90 ps past the latest nominal register.
proc eco_clock_path_free {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]] || [string match *clock_root* [$cell getName]] ||
        [string match port_clock_lift* [$cell getName]] || [string match clock_lift_spare* [$cell getName]]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads 0
  set clock_loads 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm SCD] eq "NULL"} {
        set clock_loads 0
        break
      }
    }
  }
  if {!$clock_loads || $loads == 0 || $loads >= $leaf_limit} {
    continue
  }
  if {[$net getName] eq "clk" || ![eco_clock_path_free $net]} {
    continue
  }
  lappend leaves $net
}
eco_note "[llength $leaves] ungated clk leaves with room"

proc eco_distance {inst other} {
  lassign [eco_centre $inst] x y
  lassign [eco_centre $other] u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}
proc eco_net_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [eco_centre [$iterm getInst]]
    }
  }
}

# Leaves with room lie 100 um to 1.3 mm from the crossbar. A clock wire of
# that length from the leaf to a new flop broke the clock slew limit (294 ps
# against 150 at the typical corner) and put flops after the nominal spread.
# So each new flop takes the nearest leaf with room and is placed among that
# leaf's sinks, and its data wires, which have time to spare, take the
# distance. The arrival at the leaf's sinks, from the start database's own
# parasitics, is noted.
proc eco_leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[catch {get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} pin] || $pin eq ""} {
        continue
      }
      with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return $late
      }
    }
  }
  return ""
}
proc eco_sinks_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isPlaced]} {
      lassign [eco_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A leaf is not taken if its clock slew would pass the bound at the typical
# corner with one more flop. The session times the slow and fast corners, and
# the typical slew at release 1.2's clock pins was 0.65 to 0.67 of the slow
# one, so the slow slew, grown with the leaf's pin count, is held below the
# typical bound over 0.67.
set slew_bound [expr {$::env(ICU_CLOCK_SLEW_TYP_PS) / 0.67 / 1000.0}]
proc eco_leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}
set leaf_slew [dict create]
foreach net $leaves {
  dict set leaf_slew [$net getName] [eco_leaf_slew $net]
}

foreach flop $flops {
  lassign [dict get $place [$flop getName]] x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set loads [eco_input_loads $net]
    if {$loads >= $leaf_limit} {
      continue
    }
    if {[dict get $leaf_slew [$net getName]] * ($loads + 1) / $loads > $slew_bound} {
      continue
    }
    lassign [eco_sinks_centre $net] u v
    set distance [expr {abs($x - $u) + abs($y - $v)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clk leaf with room for [$flop getName]"
  }
  set arrival [eco_leaf_arrival $best]
  lassign [eco_sinks_centre $best] u v
  set loads [eco_input_loads $best]
  dict set leaf_slew [$best getName] [expr {[dict get $leaf_slew [$best getName]] * ($loads + 1) / $loads}]
  [$flop findITerm CLK] connect $best
  $flop setLocation $u $v
  dict set place [$flop getName] [list $u $v]
  eco_touch $best
  eco_note [format "%s clocked by leaf %s, placed among its sinks %.1f um from its fan-in (sinks at %s ns)" \
    [$flop getName] [$best getName] [expr {$best_distance / 1000.0}] $arrival]
}

# Scan: each new flop goes into the nearest clk chain ahead of an existing
# flop, taking that flop's scan data and enable nets, never next to a
# synchronizer's first stage
proc eco_port_behind {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
proc eco_first_stage {inst} {
  set d [[$inst findITerm D] getNet]
  return [expr {$d ne "NULL" && [eco_port_behind $d] in {rst_n aresetn}}]
}
proc eco_clock_port {inst} {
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
    set net NULL
    foreach pin {CLK A} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set net [[$cell findITerm $pin] getNet]
        break
      }
    }
  }
  return ""
}
proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Spare flops stay as they are, for a later change in metal
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || $inst in $flops || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend candidates $inst
}
foreach flop $flops {
  set best ""
  set best_distance 0
  foreach inst $candidates {
    set distance [eco_distance $flop $inst]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set scd [[$inst findITerm SCD] getNet]
    set sce [[$inst findITerm SCE] getNet]
    if {$scd eq "NULL" || $sce eq "NULL" || [eco_loads $sce] >= $fanout_limit} {
      continue
    }
    if {[eco_first_stage $inst]} {
      continue
    }
    set driver [eco_driver $scd]
    set from ""
    while {$driver ne "NULL" && [eco_is_buffer [$driver getInst]]} {
      set driver [eco_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [[$driver getInst] findITerm SCD] ne "NULL" && [eco_first_stage [$driver getInst]]} {
      continue
    }
    if {[eco_clock_port $inst] ne "clk"} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no clk chain flop found for [$flop getName]"
  }
  set scd [[$best findITerm SCD] getNet]
  set q [[$flop findITerm Q] getNet]
  [$best findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scd
  [$best findITerm SCD] connect $q
  [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
  eco_touch $scd
  eco_touch $q
  eco_touch [[$best findITerm SCE] getNet]
  eco_note "[$flop getName] joins the clk chain ahead of [$best getName] ([expr {$best_distance / 1000.0}] um away)"
}

# Every pin of every added cell is connected, but for unused outputs
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
global_connect

# Legal places for the added cells alone: every other cell is locked
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $added} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status in {PLACED}} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  lassign [eco_centre $inst] u v
  eco_note "[$inst getName] [[$inst getMaster] getName] at ([expr {$u / 1000.0}], [expr {$v / 1000.0}]) um, [expr {(abs($x - $u) + abs($y - $v)) / 1000.0}] um from its aim"
}

# Wires of every net whose pins changed go; the rest of the routing stays
set rerouted 0
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
eco_note "$rerouted nets to route again"
close $::eco_log

source $::env(ICU_ECO_ROUTE)

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
