# Scan chains stitched by location
#
# One chain per scan_in/scan_out pair, with clk and aclk flops on chains of
# their own, so no lockup latch is needed.  Each domain is cut into vertical
# strips of equal count, and each chain runs south along the west half of its
# strip and back north along the east half, so that it starts and ends near
# the scan pins on the north edge.  A synchronizer's first stage is always
# followed by its second stage, so no chain ends on it.
set block [ord::get_db_block]

# Locations from a first global placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set net NULL
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  error "scan: no clock port found for [$inst getName]"
}

# Port behind a net, through buffers
proc port_behind {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove the cells that fed only a net which lost its last load
proc sweep_dead {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL"} {
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $cell
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Scan flops by clock domain, each synchronizer's first stage together with its second.
# A first stage samples a reset port.
set reset_ports {rst_n aresetn}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set first_stage [dict create]
foreach inst $flops {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [port_behind [[$inst findITerm D] getNet]] ni $reset_ports} {
    continue
  }
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      dict set first_stage [[$iterm getInst] getName] $inst
      break
    }
  }
}
set leaders [dict values $first_stage]
set domains [dict create]
set sizes [dict create]
foreach inst $flops {
  if {$inst in $leaders} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $first_stage [$inst getName]]} {
    set unit [list [dict get $first_stage [$inst getName]] $inst]
  }
  set domain [clock_port_of $inst]
  dict lappend domains $domain [concat [centre_of $inst] [list $unit]]
  dict incr sizes $domain [llength $unit]
}

# Chains for each domain in proportion to its flops, at least one each
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set total [llength $flops]
if {$chain_count < [dict size $domains]} {
  error "scan: $chain_count chains for [dict size $domains] clock domains"
}
set shares [dict create]
set given 0
set largest ""
dict for {domain size} $sizes {
  dict set shares $domain [expr {max(1, round(double($chain_count) * $size / $total))}]
  incr given [dict get $shares $domain]
  if {$largest eq "" || $size > [dict get $sizes $largest]} {
    set largest $domain
  }
}
dict incr shares $largest [expr {$chain_count - $given}]

set chains {}
foreach domain [lsort [dict keys $domains]] {
  set units [lsort -integer -index 0 [dict get $domains $domain]]
  set count [dict get $shares $domain]
  set size [llength $units]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part [lrange $units [expr {$strip * $size / $count}] [expr {($strip + 1) * $size / $count - 1}]]
    set middle [expr {[llength $part] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $part 0 [expr {$middle - 1}]]] \
      [lsort -integer -index 1 [lrange $part $middle end]]]
    # A flop that drives a port does not end a chain
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set q [[lindex $order $last 2 end] findITerm Q]
      if {[$q getNet] eq "NULL" || [llength [[$q getNet] getBTerms]] == 0} {
        break
      }
      set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    }
    set insts {}
    foreach unit $order {
      lappend insts {*}[lindex $unit 2]
    }
    lappend chains [list $domain $insts]
  }
}

# Wire each chain from scan_in through SCD and Q to scan_out
set index 0
set report {}
foreach chain $chains {
  lassign $chain domain insts
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_q_scan"]
      $q connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL"} {
    error "scan: no port scan_out\[$index\]"
  }
  set tied [$scan_out getNet]
  $scan_out connect $previous
  sweep_dead $tied
  lappend report "$index $domain [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]"
  incr index
}

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# chain clock flops first last"
puts $file [join $report \n]
close $file
puts "scan: $total flops on $chain_count chains"
foreach line $report {
  puts "scan: chain $line"
}
