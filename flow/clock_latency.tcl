# Clock arrival at groups of clock pins, for the offsets and their reports

# The SRAMs, by their masters
proc icu_macros {{pattern *}} {
  get_cells -filter "ref_name =~ RM_IHPSG13_*" $pattern
}

# Clock pins of the flops on one clock whose names match one pattern and not the other
proc icu_register_clock_pins {clock {match *} {skip ""}} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]] ||
        ![string match $match $name] || [string match $skip $name]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the registers of one clock that take a data input port, or
# drive an output port, through logic alone
proc icu_port_register_clock_pins {clock} {
  set skipped {clk aclk rst_n aresetn scan_en test_mode scan_in* scan_out*}
  set registers [dict create]
  foreach pin [icu_register_clock_pins $clock] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set pins [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -flat -endpoints_only]
    } else {
      set ends [get_fanin -to $port -flat -startpoints_only]
    }
    foreach end $ends {
      if {[get_property $end is_port]} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $registers $inst]} {
        dict set pins $inst [dict get $registers $inst]
      }
    }
  }
  return [dict values $pins]
}

# Rising clock arrival at each pin, midway between early and late, in one scene
proc icu_latencies {pins scene} {
  set values {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend values [expr {($early + $late) / 2.0}]
    }
  }
  return $values
}

proc icu_mean_latency {pins scene} {
  set values [icu_latencies $pins $scene]
  if {[llength $values] == 0} {
    error "clock latency: no arrival at [llength $pins] pins in $scene"
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc icu_report_latencies {} {
  set groups [list \
    "bank flops" [icu_register_clock_pins clk g_bank*.u_bank.*] \
    "other clk flops" [icu_register_clock_pins clk * g_bank*.u_bank.*] \
    "aclk flops" [icu_register_clock_pins aclk] \
    "SRAM clock pins" [get_pins -of_objects [icu_macros] -filter "is_clock"]]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {group pins} $groups {
      set values [lsort -real [icu_latencies $pins $name]]
      if {[llength $values] == 0} {
        continue
      }
      puts [format "latency: %-5s %-16s %5d pins  min %6.3f  mean %6.3f  max %6.3f ns" $name $group \
        [llength $values] [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    }
  }
}

# Bank offset and skew, bank by bank: the bank's flops, gated and ungated,
# against its SRAM's clock pins
proc icu_report_banks {scene} {
  foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*" g_bank*] {
    regexp {^g_bank\[(\d+)\]} [get_full_name $sram] -> bank
    set macro [icu_mean_latency [get_pins -of_objects $sram -filter "is_clock"] $scene]
    set values [lsort -real [icu_latencies [icu_register_clock_pins clk "g_bank\\\[$bank\\\].u_bank.*"] $scene]]
    if {[llength $values] == 0} {
      error "clock latency: bank $bank has no flops with a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "bank clock: %-5s bank %2d  %3d flops  offset %6.3f ns  skew %5.1f ps  (SRAM %6.3f, flops %6.3f to %6.3f ns)" \
      $scene $bank [llength $values] [expr {$mean - $macro}] \
      [expr {1000.0 * ([lindex $values end] - [lindex $values 0])}] $macro [lindex $values 0] [lindex $values end]]
  }
}

# Register clock pins below a net, through the tree's buffers and inverters.
# Any other load (a clock gate or an SRAM) comes back as it is.
proc icu_tree_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Capture gates: clk clock gates whose registers all capture from aclk
# registers and launch into none. Their crossings carry 0.35 ns of hold
# uncertainty, and their clock goes in higher up the tree
# (flow/post_cts.tcl). A gate whose registers launch into aclk is left
# alone, since an earlier clock there takes the same margin from the
# crossings back into aclk.
proc icu_capture_gates {} {
  set clk_registers [dict create]
  foreach pin [icu_register_clock_pins clk] {
    dict set clk_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set aclk_registers [dict create]
  foreach pin [icu_register_clock_pins aclk] {
    dict set aclk_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set gates {}
  foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set loads [icu_tree_loads [get_nets -of_objects $output]]
    if {[llength $loads] == 0} {
      continue
    }
    set qualifies 1
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {![dict exists $clk_registers [get_full_name $cell]]} {
        set qualifies 0
        break
      }
      set data [get_pins -quiet -of_objects $cell -filter "name == D"]
      set from_aclk 0
      if {[llength $data] == 1} {
        foreach start [get_fanin -to $data -flat -startpoints_only] {
          if {![get_property $start is_port] &&
              [dict exists $aclk_registers [get_full_name [get_cells -of_objects $start]]]} {
            set from_aclk 1
            break
          }
        }
      }
      if {!$from_aclk} {
        set qualifies 0
        break
      }
      foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -endpoints_only] {
        if {![get_property $end is_port] && [get_property $end name] ni {SCD SCE} &&
            [dict exists $aclk_registers [get_full_name [get_cells -of_objects $end]]]} {
          set qualifies 0
          break
        }
      }
      if {!$qualifies} {
        break
      }
    }
    if {$qualifies} {
      lappend gates $gate
    }
  }
  return $gates
}

# Clock pins of the registers behind the capture gates
proc icu_capture_clock_pins {} {
  set pins {}
  foreach gate [icu_capture_gates] {
    lappend pins {*}[icu_tree_loads [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  }
  return $pins
}
