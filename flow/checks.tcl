# Checks that stop the flow

proc icu_fail {what faults} {
  if {[llength $faults] == 0} {
    puts "check: $what clean"
    return
  }
  foreach fault [lrange $faults 0 19] {
    puts "check: $what: $fault"
  }
  error "check: $what: [llength $faults] faults"
}

# Macros inside the core, on the manufacturing grid, fixed and apart
proc icu_check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid at $x $y"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macros"
  }
  icu_fail macros $faults
}

# Every supply pin on a supply net, and each supply net one connected grid
proc icu_check_supply {args} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  icu_fail "supply pins" $faults
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt {*}$args
  }
}

# Every endpoint timed. check_setup also lists pins that only a path delay
# bounds (scan inputs under set_max_delay), so a listed pin is a fault only
# when no setup check or path delay reaches it.
proc icu_check_constrained {} {
  set report $::env(REPORTS_DIR)/unconstrained.rpt
  check_setup -unconstrained_endpoints -verbose > $report
  set names {}
  set listing 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "*unconstrained endpoint*" $line]} {
      set listing 1
      set header [string trim $line]
    } elseif {$listing && [string match " *" $line]} {
      lappend names [string trim $line]
    } else {
      set listing 0
    }
  }
  close $file
  set faults {}
  foreach name $names {
    set pattern [string map {[ \[ ] \]} $name]
    set object [get_pins -quiet $pattern]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $pattern]
    }
    if {[llength $object] != 1 || [get_property $object slack_max] eq "INF"} {
      lappend faults "$name is not timed"
    }
  }
  if {[info exists header] && [llength $names] == 0} {
    lappend faults $header
  }
  if {[llength $names] > [llength $faults]} {
    puts "check: [expr {[llength $names] - [llength $faults]}] endpoints bounded by path delays alone"
  }
  icu_fail "unconstrained endpoints" $faults
}

# Every name in the SDC matches something. The query commands are wrapped
# while the file is read again, and a pattern that finds nothing is a fault.
proc icu_check_sdc {sdc} {
  set ::icu_sdc_faults {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::icu_real_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set flags {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
          lappend flags $word [lindex $args [incr i]]
        } elseif {[string index $word 0] eq "-"} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-of_objects" ni $flags && "-quiet" ni $flags} {
        foreach pattern $patterns {
          if {[llength [::icu_real_COMMAND -quiet {*}$flags $pattern]] == 0} {
            lappend ::icu_sdc_faults "COMMAND $pattern matches nothing"
          }
        }
      }
      return [::icu_real_COMMAND {*}$args]
    }]
  }
  set result [catch {read_sdc $sdc} message]
  foreach command $queries {
    rename ::$command {}
    rename ::icu_real_$command ::$command
  }
  if {$result} {
    lappend ::icu_sdc_faults "reading $sdc: $message"
  }
  icu_fail "SDC names" $::icu_sdc_faults
}

# No net drives more than the library's fanout limit of 8, clock nets
# included. Antenna diodes are no load.
proc icu_check_fanout {} {
  set faults {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > 8} {
      lappend faults "[$net getName] drives $loads loads"
    }
  }
  icu_fail fanout $faults
}

# The shared tie nets of the SRAM pins, which the repair leaves whole: at
# most 8 loads, every pin within ICU_TIE_REACH um of its tie cell, and the
# tie cell outside the macro
proc icu_check_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ICU_TIE_REACH) * $dbu}]
  set faults {}
  set nets 0
  set farthest 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi} || [string match spare_* [$inst getName]]} {
      continue
    }
    set driver [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set net [$driver getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    incr nets
    lassign [$driver getAvgXY] found x y
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      incr loads
      set macro [$iterm getInst]
      if {[[$macro getMaster] getType] ne "BLOCK"} {
        lappend faults "[$net getName] drives [$macro getName], which is no macro"
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $reach} {
        lappend faults [format "%s: %s/%s lies %.1f um from its tie cell" [$net getName] \
          [$macro getName] [[$iterm getMTerm] getName] [expr {double($distance) / $dbu}]]
      }
      set outline [$macro getBBox]
      set cell [$inst getBBox]
      if {[$cell xMax] > [$outline xMin] && [$cell xMin] < [$outline xMax] &&
          [$cell yMax] > [$outline yMin] && [$cell yMin] < [$outline yMax]} {
        lappend faults "[$inst getName] overlaps [$macro getName]"
      }
    }
    if {$loads > 8} {
      lappend faults "[$net getName] drives $loads loads"
    }
  }
  if {$nets == 0} {
    lappend faults "no shared tie net of the SRAM pins found"
  }
  puts [format "check: %d shared SRAM tie nets, farthest pin %.1f um from its tie cell (bound %s um)" \
    $nets [expr {double($farthest) / $dbu}] $::env(ICU_TIE_REACH)]
  icu_fail "SRAM tie nets" $faults
}
