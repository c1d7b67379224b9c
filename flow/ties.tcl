# Tie cells shared by location, up to the fanout limit of 8
#
# Synthesis leaves one tie cell of each kind for the whole block, and the
# stock repair would give every load a tie cell of its own: about 10,000
# cells for the reset pins of the registers without a reset and the SRAMs'
# tied pins. After the first global placement the loads of each tie net are
# cut into groups of eight neighbours, and each group gets one tie cell.
#
# An SRAM's tied pins are grouped by the pin's own position along the macro's
# pin edge, and their tie cell goes just outside that edge at the group's
# centre. The repair after placement gives every input of a macro a tie cell
# of its own, however short the net (3,264 added for 477 groups, and also for
# pairs of pins with the tie cell 1 um away), so these nets are kept from it
# with dont_touch. icu_check_ties in flow/checks.tcl then holds them to the
# fanout limit and a length that the repair accepts on other tie nets. Other
# loads are grouped in rows 40 um high, run alternately east and west, with
# the tie cell at the group's centre. Ports that a tie cell drives keep the
# original cell. The spare clusters keep their own tie cells
# (flow/spares.tcl), which stay out of the regrouping but not out of the
# fanout check below.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set band [expr {40 * $dbu}]
source $::env(ICU_PLAN_TCL)
set halo [expr {round($::icu_halo * $dbu)}]

proc icu_tie_group {block master port name loads x y} {
  set shared [odb::dbInst_create $block $master $name]
  set shared_net [odb::dbNet_create $block "${name}_net"]
  [$shared findITerm $port] connect $shared_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $shared_net
  }
  $shared setLocation $x $y
  $shared setPlacementStatus PLACED
}

set created 0
set created_macro 0
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set master [$db findMaster $cell]
  set height [$master getHeight]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell && ![string match spare_* [$inst getName]]} {
      lappend ties $inst
    }
  }

  foreach tie $ties {
    set net [[$tie findITerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Macro pins by macro and edge, other loads by row band
    set edges [dict create]
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $tie} {
        continue
      }
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "ties: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
        }
        set box [$inst getBBox]
        set side [expr {2 * $y < [$box yMin] + [$box yMax] ? "south" : "north"}]
        dict lappend edges [list [$inst getName] $side] [list $x $y $iterm]
        continue
      }
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend loads [list $row $along $x $y $iterm]
    }

    # Eight neighbours along a macro edge, the tie cell just outside it
    dict for {key pins} $edges {
      lassign $key macro side
      set box [[$block findInst $macro] getBBox]
      set pins [lsort -integer -index 0 $pins]
      for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
        set group [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
        set sum_x 0
        foreach pin $group {
          incr sum_x [lindex $pin 0]
        }
        set x [expr {$sum_x / [llength $group]}]
        if {$side eq "south"} {
          set y [expr {[$box yMin] - $halo - $height}]
        } else {
          set y [expr {[$box yMax] + $halo}]
        }
        set iterms [lmap pin $group {lindex $pin 2}]
        icu_tie_group $block $master $port "tie_${cell}_${created}" $iterms $x $y
        set_dont_touch [get_nets "tie_${cell}_${created}_net"]
        incr created
        incr created_macro
      }
    }

    # Other loads by row band, then east or west by band
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
      set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 2]
        incr sum_y [lindex $load 3]
      }
      set count [llength $group]
      set iterms [lmap load $group {lindex $load 4}]
      icu_tie_group $block $master $port "tie_${cell}_${created}" $iterms \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      incr created
    }

    # The original cell stays only where it drives a port
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

# Every tie net within the limit
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ne "sg13g2_tielo" && $name ne "sg13g2_tiehi"} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $tie_fanout} {
    error "ties: [$inst getName] drives more than $tie_fanout loads"
  }
}
puts "ties: $created tie cells shared by up to $tie_fanout loads, $created_macro of them on SRAM pins"
