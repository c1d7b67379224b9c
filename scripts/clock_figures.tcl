# Clock arrival at the port registers and insertion delay, at one corner
foreach lef $::env(FIGURES_LEFS) {
  read_lef $lef
}
foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_def $::env(FIGURES_DEF)
read_sdc $::env(FIGURES_SDC)

# Parasitics: estimated from the placement, extracted from the routing, or read.
# The platform's layer and via resistances are set first, as the flow sets
# them, because the extraction takes the via resistance from them too.
set corner $::env(FIGURES_CORNER)
source $::env(FIGURES_RC)
switch $::env(FIGURES_PARASITICS) {
  estimate {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FIGURES_RCX)
    set spef $::env(FIGURES_WORK)/$corner.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routing"
  }
  default {
    read_spef $::env(FIGURES_PARASITICS)
    set parasitics "read from $::env(FIGURES_PARASITICS)"
  }
}

# The placed design has no tree yet, so its clocks stay ideal
set propagated [expr {$::env(FIGURES_CLOCKS) eq "propagated"}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Register clock pins, by instance name and by clock
set register_pin [dict create]
set clock_of [dict create]
foreach clock {clk aclk} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![string match sg13g2_* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      continue
    }
    dict set register_pin $inst $pin
    dict set clock_of $inst $clock
  }
}

# Port registers: those that take a data input port, or drive an output port,
# through logic alone
set skipped {clk aclk rst_n aresetn scan_en test_mode scan_in* scan_out*}
set port_registers [dict create]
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
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_pin $inst]} {
      dict set port_registers $inst 1
    }
  }
}

# Rising arrival at a clock pin, early and late, in ns
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc summary {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

set align_max [expr {$::env(FIGURES_ALIGN_MAX_PS) / 1000.0}]
set misses {}
puts "figure: corner $corner, layout $::env(FIGURES_DEF)"
puts "figure: clocks [expr {$propagated ? "propagated" : "ideal"}], parasitics $parasitics"

foreach clock {clk aclk} {
  set all_arrivals {}
  set port_arrivals {}
  set port_early {}
  set port_late {}
  set port_count 0
  set unreached {}
  dict for {inst pin} $register_pin {
    if {[dict get $clock_of $inst] ne $clock} {
      continue
    }
    set arrival [rise_arrival $pin $clock]
    set port [dict exists $port_registers $inst]
    if {$port} {
      incr port_count
    }
    if {[llength $arrival] == 0} {
      if {$port} {
        lappend unreached $inst
      }
      continue
    }
    lassign $arrival early late
    set middle [expr {($early + $late) / 2.0}]
    lappend all_arrivals $middle
    if {$port} {
      lappend port_arrivals $middle
      lappend port_early $early
      lappend port_late $late
    }
  }
  if {$port_count == 0} {
    lappend misses "$clock: no port registers found"
    continue
  }
  if {[llength $unreached]} {
    lappend misses "$clock: [llength $unreached] port registers without a rising clock arrival, such as [lindex $unreached 0]"
    continue
  }
  lassign [summary $all_arrivals] all_min all_mean all_max
  lassign [summary $port_arrivals] port_min port_mean port_max
  set skew [expr {$port_max - $port_min}]
  puts [format "figure: %s insertion delay over %d registers: %.3f to %.3f ns, mean %.3f ns" \
    $clock [llength $all_arrivals] $all_min $all_max $all_mean]
  puts [format "figure: %s port registers: %d, arrival %.3f to %.3f ns, mean %.3f ns, skew %.1f ps" \
    $clock $port_count $port_min $port_max $port_mean [expr {1000.0 * $skew}]]
  puts [format "figure: %s port registers, early %.3f ns to late %.3f ns" $clock \
    [tcl::mathfunc::min {*}$port_early] [tcl::mathfunc::max {*}$port_late]]
  set mean_at($clock) $port_mean
}

# Registers added by an ECO must sit on the clk tree at nominal latency. The
# banks' delayed leaves hold over a third of the clk registers, about 0.6 ns
# after the rest, so the nominal band is the arrivals below the widest gap
# between neighbouring arrivals.
if {[info exists ::env(FIGURES_ADDED)] && $::env(FIGURES_ADDED) ne ""} {
  set arrivals {}
  set added {}
  dict for {inst pin} $register_pin {
    if {[dict get $clock_of $inst] ne "clk"} {
      continue
    }
    set arrival [rise_arrival $pin clk]
    if {[llength $arrival] == 0} {
      continue
    }
    set middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    set is_added 0
    foreach pattern $::env(FIGURES_ADDED) {
      if {[string match $pattern $inst]} {
        set is_added 1
      }
    }
    if {$is_added} {
      lappend added $inst $middle
    } else {
      lappend arrivals $middle
    }
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set widest 0.0
  set nominal [llength $sorted]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index] - [lindex $sorted $index-1]}]
    if {$gap > $widest} {
      set widest $gap
      set high [lindex $sorted $index-1]
      set nominal $index
    }
  }
  puts [format "figure: clk nominal band: %d of %d registers, %.3f to %.3f ns, below a gap of %.0f ps" \
    $nominal [llength $sorted] $low $high [expr {1000.0 * $widest}]]
  if {[llength $added] == 0} {
    lappend misses "no register matches $::env(FIGURES_ADDED)"
  }
  foreach {inst arrival} $added {
    puts [format "figure: added %s: clk arrival %.3f ns" $inst $arrival]
    if {$arrival < $low || $arrival > $high} {
      lappend misses [format "%s arrives at %.3f ns, outside the nominal band" $inst $arrival]
    }
  }
}

# The two clocks are timed as one, so their port registers must see the
# coinciding edges together
if {[info exists mean_at(clk)] && [info exists mean_at(aclk)]} {
  set offset [expr {$mean_at(aclk) - $mean_at(clk)}]
  puts [format "figure: mean arrival at the aclk port registers less that at the clk ones: %.1f ps (bound %.0f ps)" \
    [expr {1000.0 * $offset}] [expr {1000.0 * $align_max}]]
  if {abs($offset) > $align_max} {
    lappend misses [format "aclk and clk %.1f ps apart at their port registers" [expr {1000.0 * $offset}]]
  }
}

if {[llength $misses]} {
  foreach miss $misses {
    puts "FIGURES FAIL: $corner: $miss"
  }
  exit 1
}
puts "FIGURES PASS: clocks at the $corner corner"
