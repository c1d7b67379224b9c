# Tie cells shared by location, up to the fanout limit of 8
#
# Synthesis leaves one tie cell of each kind for the whole block, and the
# stock repair would give every load a tie cell of its own: about 10,000
# cells for the reset pins of the registers without a reset and the SRAMs'
# tied pins. After the first global placement the loads of each tie net are
# cut into groups of eight neighbours, in rows 40 um high run alternately
# east and west, and each group gets one tie cell at its centre. Ports that a
# tie cell drives keep the original cell.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_fanout 8
set band 40000

set created 0
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set master [$db findMaster $cell]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend ties $inst
    }
  }

  foreach tie $ties {
    set net [[$tie findITerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Loads ordered by row band, then east or west by band
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $tie} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend loads [list $row $along $x $y $iterm]
    }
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
      set name "tie_${cell}_${created}"
      set shared [odb::dbInst_create $block $master $name]
      set shared_net [odb::dbNet_create $block "${name}_net"]
      [$shared findITerm $port] connect $shared_net
      foreach load $group {
        set iterm [lindex $load 4]
        $iterm disconnect
        $iterm connect $shared_net
      }
      $shared setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $shared setPlacementStatus PLACED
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
puts "ties: $created tie cells shared by up to $tie_fanout loads"
