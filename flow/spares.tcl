# Spare clusters for metal-only changes
#
# Each cluster is a fixed group of cells with tied inputs and free outputs,
# placed before global placement on a grid over the spine: 200 um pitch in
# the middle third of the core, where most of the logic lies, 400 um
# elsewhere, and two rows at 100 um pitch above the job memory stack. A grid point whose cluster would touch a macro's halo, a
# channel between banks, the job memory stack or the corridor from the north
# pins moves to the nearest clear place, or is dropped when none lies within
# half a pitch.
# Spare gates and ties are fixed and dont_touch. The flops are fixed only:
# the tree builder stops on a dont_touch sink, so they get dont_touch after
# the tree (flow/post_cts.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ICU_PLAN_TCL)
set halo [expr {round($::icu_halo * $dbu)}]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Core, macro rows, job memory stack and keep-outs
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set keepouts {}
set south_top $core_y0
set north_bottom $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$box yMin] <= $core_y0 + $halo} {
    set south_top [expr {max($south_top, [$box yMax] + $halo)}]
  } elseif {[$box yMax] >= $core_y1 - $halo} {
    set north_bottom [expr {min($north_bottom, [$box yMin] - $halo)}]
  } else {
    lappend stack $box
  }
}

# The job memory stack is kept whole, the channels between its memories too
if {![info exists stack]} {
  error "spares: no macro between the bank rows"
}
set stack_x0 [tcl::mathfunc::min {*}[lmap box $stack {$box xMin}]]
set stack_y0 [tcl::mathfunc::min {*}[lmap box $stack {$box yMin}]]
set stack_x1 [tcl::mathfunc::max {*}[lmap box $stack {$box xMax}]]
set stack_y1 [tcl::mathfunc::max {*}[lmap box $stack {$box yMax}]]
lappend keepouts [list [expr {$stack_x0 - $halo}] [expr {$stack_y0 - $halo}] \
  [expr {$stack_x1 + $halo}] [expr {$stack_y1 + $halo}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The corridor runs from the north pins down to the stack, 20 um either side
set north_x0 $core_x1
set north_x1 $core_x0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [[$block getDieArea] yMax]} {
        set north_x0 [expr {min($north_x0, [$box xMin])}]
        set north_x1 [expr {max($north_x1, [$box xMax])}]
      }
    }
  }
}
if {$north_x0 >= $north_x1} {
  error "spares: no pins on the north edge"
}
lappend keepouts [list [expr {$north_x0 - [um 20]}] [expr {$stack_y1 + $halo}] [expr {$north_x1 + [um 20]}] $core_y1]

# Cluster contents, in two rows, and each tie cell's pins
set kinds {
  clkflop sg13g2_sdfrbp_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inv sg13g2_inv_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  mux sg13g2_mux2_1
  xor sg13g2_xor2_1
  buf sg13g2_buf_4
  dly sg13g2_dlygate4sd3_1
  tielo sg13g2_tielo
  tiehi sg13g2_tiehi
}
set rows_of_cluster {
  {flop0 tielo0 tiehi0 nor0 nor1 inv0 inv1 nand0 nand1}
  {flop1 tielo1 aoi0 oai0 xor0 tiehi1 mux0 buf0 dly0}
}
set ties {
  tielo0 {flop0 D flop1 D nor0 A nor0 B nor1 A nor1 B inv0 A inv1 A}
  tiehi0 {flop0 RESET_B flop1 RESET_B nand0 A nand0 B nand1 A nand1 B}
  tielo1 {aoi0 A1 aoi0 A2 aoi0 B1 oai0 A1 oai0 A2 oai0 B1 xor0 A xor0 B}
  tiehi1 {mux0 A0 mux0 A1 mux0 S buf0 A dly0 A}
}
set gap [um 0.48]
set row_height [[$db findMaster sg13g2_nand2_1] getHeight]
set cluster_width 0
foreach row $rows_of_cluster {
  set width 0
  foreach member $row {
    regexp {^([a-z]+)\d+$} $member -> kind
    if {$kind eq "flop"} {
      set kind clkflop
    }
    incr width [expr {[[$db findMaster [dict get $kinds $kind]] getWidth] + $gap}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $rows_of_cluster] * $row_height}]

# Grid points over the spine
set third [expr {($core_x1 - $core_x0) / 3}]
set middle_x0 [expr {$core_x0 + $third}]
set middle_x1 [expr {$core_x1 - $third}]
set spine_height [expr {$north_bottom - $south_top}]
proc spine_rows {low height pitch} {
  set count [expr {max(1, int($height / $pitch))}]
  set first [expr {$low + ($height - ($count - 1) * $pitch) / 2}]
  set rows {}
  for {set index 0} {$index < $count} {incr index} {
    lappend rows [expr {$first + $index * $pitch}]
  }
  return $rows
}
# The band between the job memory stack and the north row holds the ends of
# the register file, the scheduler and the lanes' requests, beside the
# corridor where no cluster may stand. It gets two rows of its own at 100 um
# pitch, and the grid below leaves it to them.
set band_y0 [expr {$stack_y1 + $halo}]
set band_points {}
set close [um 100]
foreach share {0.25 0.75} {
  for {set x [expr {$stack_x0 + $close / 2}]} {$x < $stack_x1} {incr x $close} {
    lappend band_points [list $x [expr {round($band_y0 + $share * ($north_bottom - $band_y0))}] [expr {$close / 2}]]
  }
}
set points {}
set fine [um 200]
set coarse [um 400]
for {set x [expr {$middle_x0 + $fine / 2}]} {$x < $middle_x1} {incr x $fine} {
  foreach y [spine_rows $south_top $spine_height $fine] {
    lappend points [list $x $y $fine]
  }
}
for {set x [expr {$middle_x0 - $coarse / 2}]} {$x > $core_x0} {incr x -$coarse} {
  foreach y [spine_rows $south_top $spine_height $coarse] {
    lappend points [list $x $y $coarse]
  }
}
for {set x [expr {$middle_x1 + $coarse / 2}]} {$x < $core_x1} {incr x $coarse} {
  foreach y [spine_rows $south_top $spine_height $coarse] {
    lappend points [list $x $y $coarse]
  }
}

# Clear places: inside the spine and the core, off every keep-out
proc clear_box {x0 y0 x1 y1 bounds keepouts} {
  lassign $bounds u0 v0 u1 v1
  if {$x0 < $u0 || $x1 > $u1 || $y0 < $v0 || $y1 > $v1} {
    return 0
  }
  foreach box $keepouts {
    lassign $box u0 v0 u1 v1
    if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} {
      return 0
    }
  }
  return 1
}
set step [um 10]
set places {}
set dropped 0
foreach point [concat $band_points [list band] $points] {
  if {$point eq "band"} {
    lappend keepouts [list [expr {$stack_x0 - $halo}] $band_y0 [expr {$stack_x1 + $halo}] $north_bottom]
    set band_clusters [llength $places]
    continue
  }
  lassign $point x y pitch
  set found ""
  for {set reach 0} {$reach <= $pitch / 2 && $found eq ""} {incr reach $step} {
    set best ""
    for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
      foreach dy [list [expr {$reach - abs($dx)}] [expr {abs($dx) - $reach}]] {
        set x0 [expr {$x + $dx - $cluster_width / 2}]
        set y0 [expr {$y + $dy - $cluster_height / 2}]
        if {[clear_box $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}] \
               [list $core_x0 $south_top $core_x1 $north_bottom] $keepouts]} {
          set found [list $x0 $y0]
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
  }
  if {$found eq ""} {
    incr dropped
    puts [format "spares: grid point (%.1f, %.1f) um dropped, no clear place within %.0f um" \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$pitch / 2.0 / $dbu}]]
    continue
  }
  lappend places $found
  lassign $found x0 y0
  lappend keepouts [list [expr {$x0 - $step}] [expr {$y0 - $step}] \
    [expr {$x0 + $cluster_width + $step}] [expr {$y0 + $cluster_height + $step}]]
}
set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]

# The two clusters nearest the aclk port hold aclk flops
set aclk [$block findBTerm aclk]
if {$aclk eq "NULL"} {
  error "spares: no port aclk"
}
set aclk_box [lindex [[lindex [$aclk getBPins] 0] getBoxes] 0]
set aclk_x [expr {([$aclk_box xMin] + [$aclk_box xMax]) / 2}]
set aclk_y [expr {([$aclk_box yMin] + [$aclk_box yMax]) / 2}]
set by_distance {}
set index 0
foreach place $places {
  lassign $place x0 y0
  set x [expr {$x0 + $cluster_width / 2}]
  set y [expr {$y0 + $cluster_height / 2}]
  lappend by_distance [list $index [expr {abs($x - $aclk_x) + abs($y - $aclk_y)}]]
  incr index
}
set aclk_clusters [lmap entry [lrange [lsort -integer -index 1 $by_distance] 0 1] {lindex $entry 0}]

# Nets the spare flops join
set scan_en [[$block findBTerm scan_en] getNet]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] aclk [$aclk getNet]]

# Rows of the site grid, for snapping and orientation
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

set created 0
set index 0
foreach place $places {
  lassign $place x0 y0
  set cluster [format "c%02d" $index]
  set flop_kind [expr {$index in $aclk_clusters ? "aclkflop" : "clkflop"}]
  set clock [expr {$flop_kind eq "aclkflop" ? "aclk" : "clk"}]
  set row [row_at $y0]
  if {$row eq "NULL"} {
    error "spares: no row at the place of cluster $cluster"
  }
  set site [[$row getSite] getWidth]
  set row_y [[$row getBBox] yMin]
  set row_x [[$row getBBox] xMin]
  set members [dict create]
  foreach row_members $rows_of_cluster {
    set row [row_at $row_y]
    if {$row eq "NULL"} {
      error "spares: no row at [expr {$row_y / double($dbu)}] um for cluster $cluster"
    }
    set x [expr {$row_x + (($x0 - $row_x + $site - 1) / $site) * $site}]
    foreach member $row_members {
      regexp {^([a-z]+)(\d+)$} $member -> kind number
      if {$kind eq "flop"} {
        set kind $flop_kind
        set master [$db findMaster sg13g2_sdfrbp_1]
      } else {
        set master [$db findMaster [dict get $kinds $kind]]
      }
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}${number}"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict set members $member $inst
      set x [expr {$x + [$master getWidth] + $gap}]
      incr created
    }
    set row_y [expr {$row_y + $row_height}]
  }

  # Tied pins, scan enable and clock
  foreach {tie pins} $ties {
    set tie_inst [dict get $members $tie]
    set net [odb::dbNet_create $block "[$tie_inst getName]_net"]
    [$tie_inst findITerm [expr {[string match tielo* $tie] ? "L_LO" : "L_HI"}]] connect $net
    foreach {member pin} $pins {
      set iterm [[dict get $members $member] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "spares: [[dict get $members $member] getName] has no pin $pin"
      }
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  foreach member {flop0 flop1} {
    set flop [dict get $members $member]
    [$flop findITerm SCE] connect $scan_en
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
  }
  dict for {member inst} $members {
    if {![string match flop* $member]} {
      $inst setDoNotTouch 1
    }
  }
  incr index
}
global_connect

puts [format "spares: %d clusters, %d of them above the stack, %d cells, %d grid points dropped, cluster %.2f x %.2f um, aclk flops in %s" \
  $index $band_clusters $created $dropped [expr {$cluster_width / double($dbu)}] [expr {$cluster_height / double($dbu)}] \
  [join [lmap entry $aclk_clusters {format c%02d $entry}] {, }]]
if {$index == 0} {
  error "spares: no cluster placed"
}
