# Clock tree figures of a routed layout against the clock targets, at one corner

proc fail {reason} {
  puts "CLOCK TARGETS FAIL: $reason"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

# Inputs
set corner [setting CLOCK_TARGETS_CORNER]
if {$corner ni {slow fast typ}} {
  fail "corner $corner is none of slow, fast and typ"
}
foreach lef [setting CLOCK_TARGETS_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [setting CLOCK_TARGETS_LIBS] {
  read_liberty [need_file $lib]
}
set def [need_file [setting CLOCK_TARGETS_DEF]]
read_def $def
read_sdc [need_file [setting CLOCK_TARGETS_SDC]]

# Parasitics. The platform's resistances are set before extraction, because
# the extraction takes its via resistance from them.
source [need_file [setting CLOCK_TARGETS_RC]]
set parasitics [setting CLOCK_TARGETS_PARASITICS]
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [need_file [setting CLOCK_TARGETS_RCX]]
  set spef [setting CLOCK_TARGETS_WORK]/$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} elseif {$parasitics eq "estimate"} {
  fail "the targets hold for the routed layout, and estimated parasitics have no tree wires to measure"
} else {
  read_spef [need_file $parasitics]
  set parasitics "read from $parasitics"
}
set_propagated_clock [all_clocks]

# Bounds, and the targets that stand open in the pending list
set bound(stages) [setting CLOCK_STAGES_MAX]
set bound(arrival) [setting CLOCK_ARRIVAL_MAX_NS]
set bound(spread) [setting CLOCK_SPREAD_MAX_PS]
set bound(slew) [setting CLOCK_SLEW_MAX_PS]
set bound(wire) [setting CLOCK_WIRE_MAX_MM]
foreach name [array names bound] {
  if {![string is double -strict $bound($name)]} {
    fail "bound $name is not a number: $bound($name)"
  }
}
# A pending row gives the figure at which its target was listed as missed,
# as "listed at X UNIT" at the start of its reason, and a miss stays pending
# only up to that figure
set pending [dict create]
set file [open [need_file [setting CLOCK_TARGETS_PENDING]]]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s*(.*)$} $line -> key reason]} {
    dict set pending $key $reason
  }
}
close $file

source [file dirname [info script]]/../flow/clock_latency.tcl

# Groups of clock pins
set groups {nominal capture bank port spare sram aclk}
array set title {nominal "nominal clk registers" capture "capture gate registers" bank "bank registers"
  port "port registers"
  spare "spare flops" sram "SRAM clock pins" aclk "aclk registers"}
array set clock_of {nominal clk capture clk bank clk port clk spare clk sram clk aclk aclk}
foreach group $groups {
  set pins($group) {}
}
set ports [dict create]
foreach pin [icu_port_register_clock_pins clk] {
  dict set ports [get_full_name $pin] 1
}
# The registers behind the capture gates of aclk crossings take an earlier
# clock (flow/post_cts.tcl)
set captures [dict create]
foreach pin [icu_capture_clock_pins] {
  dict set captures [get_full_name $pin] 1
}
set bank_pattern {^g_bank\[(\d+)\]\.u_bank\.}
foreach pin [icu_register_clock_pins clk] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $captures [get_full_name $pin]]} {
    lappend pins(capture) $pin
  } elseif {[string match spare_* $inst]} {
    lappend pins(spare) $pin
  } elseif {[regexp $bank_pattern $inst -> bank]} {
    lappend pins(bank) $pin
    lappend bank_pins($bank) $pin
  } elseif {[dict exists $ports [get_full_name $pin]]} {
    lappend pins(port) $pin
  } else {
    lappend pins(nominal) $pin
  }
}

# The SRAMs' BIST clock pins are tied off
set pins(sram) [get_pins -of_objects [icu_macros] -filter "is_clock && name !~ *BIST*"]
set pins(aclk) [icu_register_clock_pins aclk]

foreach group $groups {
  if {[llength $pins($group)] == 0} {
    fail "no pins in the group of $title($group)"
  }
}
for {set bank 0} {$bank < 12} {incr bank} {
  if {![info exists bank_pins($bank)]} {
    fail "bank $bank has no registers"
  }
}

# Walk from a clock pin back to its port. Each net on the way is kept with
# the port and its cell count from the port, so the walks share their trunk.
set tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_slgcp_* sg13g2_lgcp_*}
set depth_of [dict create]
set root_of [dict create]
set net_of [dict create]

proc clock_path {pin} {
  global depth_of root_of net_of tree_cells
  set walked {}
  set net [get_nets -quiet -of_objects $pin]
  while {1} {
    if {[llength $net] != 1} {
      fail "the walk from [get_full_name $pin] meets no net after [llength $walked] cells"
    }
    set name [get_full_name $net]
    if {[dict exists $depth_of $name]} {
      set depth [dict get $depth_of $name]
      set root [dict get $root_of $name]
      break
    }
    set inputs [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $inputs]} {
      set depth 0
      set root [get_full_name [lindex $inputs 0]]
      dict set depth_of $name 0
      dict set root_of $name $root
      dict set net_of $name $net
      break
    }
    if {[llength $walked] > 100} {
      fail "the walk from [get_full_name $pin] passes 100 cells without a port"
    }
    lappend walked $name
    dict set net_of $name $net

    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "net $name on the clock of [get_full_name $pin] has [llength $drivers] drivers and no port"
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    set known 0
    foreach pattern $tree_cells {
      if {[string match $pattern $master]} {
        set known 1
      }
    }
    if {!$known} {
      fail "the clock of [get_full_name $pin] passes [get_full_name $cell] ($master)"
    }

    # A clock gate is followed through its clock input
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    }
    if {[llength $inputs] != 1} {
      fail "no single clock input on [get_full_name $cell] ($master)"
    }
    set net [get_nets -quiet -of_objects $inputs]
  }
  foreach name [lreverse $walked] {
    incr depth
    dict set depth_of $name $depth
    dict set root_of $name $root
  }
  return [list $root $depth]
}

# A register that no clock reaches is missing from the groups above, so it
# is walked to show where its clock stops
set clocked [dict create]
foreach group {nominal capture bank port spare aclk} {
  foreach pin $pins($group) {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] &&
      ![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked $pin
  }
}
foreach pin $unclocked {
  clock_path $pin
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no clock, such as [get_full_name [lindex $unclocked 0]]"
}

# Rising arrival midway between early and late, which takes out the timing
# derate, and the worst slew
proc pin_figures {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising $clock arrival at [get_full_name $pin]: [string trim $text]"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2.0}] $slew]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Figures by group
foreach group $groups {
  set clock $clock_of($group)
  set stages($group) {}
  set arrivals($group) {}
  set slews($group) {}
  foreach pin $pins($group) {
    lassign [clock_path $pin] root depth
    if {$root ne $clock} {
      fail "[get_full_name $pin] traces to port $root, not $clock"
    }
    lassign [pin_figures $pin $clock] arrival slew
    lappend stages($group) $depth
    lappend arrivals($group) $arrival
    lappend slews($group) $slew
    set arrival_at($pin) $arrival
  }
}

# Each clock pin's figures, for the tree record's histograms
set table [open $::env(CLOCK_TARGETS_WORK)/$corner.csv w]
puts $table "group,pin,stages,arrival_ns,slew_ns"
foreach group $groups {
  foreach pin $pins($group) depth $stages($group) arrival $arrivals($group) slew $slews($group) {
    puts $table "$group,[get_full_name $pin],$depth,$arrival,$slew"
  }
}
close $table

puts "figure: corner $corner, layout $def, parasitics $parasitics"
foreach group $groups {
  set low [tcl::mathfunc::min {*}$arrivals($group)]
  set high [tcl::mathfunc::max {*}$arrivals($group)]
  puts [format "group: %-4s %-21s %4d pins  stages %2d to %2d  arrival %.3f / %.3f / %.3f ns  spread %5.1f ps  worst slew %5.1f ps" \
    $corner $title($group) [llength $pins($group)] \
    [tcl::mathfunc::min {*}$stages($group)] [tcl::mathfunc::max {*}$stages($group)] \
    $low [mean $arrivals($group)] $high [expr {1000.0 * ($high - $low)}] \
    [expr {1000.0 * [tcl::mathfunc::max {*}$slews($group)]}]]
}

# Bank offsets against the nominal mean
set nominal_mean [mean $arrivals(nominal)]
set offsets {}
for {set bank 0} {$bank < 12} {incr bank} {
  set values {}
  foreach pin $bank_pins($bank) {
    lappend values $arrival_at($pin)
  }
  set offset [expr {[mean $values] - $nominal_mean}]
  lappend offsets $offset
  puts [format "bank: %-4s bank %2d  %3d registers  mean %.3f ns  offset %.3f ns" \
    $corner $bank [llength $values] [mean $values] $offset]
}
set low [tcl::mathfunc::min {*}$offsets]
set high [tcl::mathfunc::max {*}$offsets]
puts [format "bank: %-4s offsets %.3f to %.3f ns, largest difference between banks %.1f ps" \
  $corner $low $high [expr {1000.0 * ($high - $low)}]]

# Routed clk wire, over the nets that the walks passed
set wire 0
set nets 0
dict for {name root} $root_of {
  if {$root ne "clk"} {
    continue
  }
  set routing [[sta::sta_to_db_net [dict get $net_of $name]] getWire]
  if {$routing eq "NULL" || $routing eq ""} {
    fail "clock net $name has no routed wire"
  }
  incr wire [$routing getLength]
  incr nets
}
set wire_mm [expr {$wire / double([[ord::get_db_tech] getDbUnitsPerMicron]) / 1000.0}]
puts [format "figure: clk wire %.1f mm over %d nets from the port to the clock pins" $wire_mm $nets]

# Targets at their own corner: the slew at the typical one, the rest at slow
set clk_stages [concat $stages(nominal) $stages(capture) $stages(bank) $stages(port) $stages(spare) $stages(sram)]
set all_slews {}
foreach group $groups {
  lappend all_slews {*}$slews($group)
}
set nominal_low [tcl::mathfunc::min {*}$arrivals(nominal)]
set nominal_high [tcl::mathfunc::max {*}$arrivals(nominal)]
set judged {}
if {$corner eq "slow"} {
  lappend judged stages [tcl::mathfunc::max {*}$clk_stages] cells %d
  lappend judged arrival $nominal_mean ns %.3f
  lappend judged spread [expr {1000.0 * ($nominal_high - $nominal_low)}] ps %.1f
  lappend judged wire $wire_mm mm %.1f
}
if {$corner eq "typ"} {
  lappend judged slew [expr {1000.0 * [tcl::mathfunc::max {*}$all_slews]}] ps %.1f
}
set misses {}
foreach {name value unit style} $judged {
  set shown [format $style $value]
  if {$shown <= $bound($name)} {
    set verdict met
  } elseif {[dict exists $pending clock_$name]} {
    if {![regexp {^listed at ([0-9.]+) } [dict get $pending clock_$name] -> listed]} {
      fail "pending row clock_$name gives no figure as 'listed at X $unit'"
    }
    if {$shown <= $listed} {
      set verdict "MISS, pending (listed at $listed $unit)"
    } else {
      set verdict "MISS, over its pending figure of $listed $unit"
      lappend misses $name
    }
  } else {
    set verdict MISS
    lappend misses $name
  }
  puts "target: $name: $shown $unit (bound $bound($name)): $verdict"
}

if {[llength $misses]} {
  puts "CLOCK TARGETS FAIL: $corner: missed [join $misses {, }]"
  exit 1
}
puts "CLOCK TARGETS PASS: $corner"
