# Stand-alone constraints of one mode, and the slack at every port
#
# With HANDOFF_WRITE the project's SDC is read, and write_sdc's output is
# rewritten so that each port delay counted from a reference pin becomes a
# plain number on the port. With HANDOFF_SLACKS_REF the slack table of the
# constraints read here must match that one.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set writing [info exists ::env(HANDOFF_WRITE)]
if {$writing} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
} else {
  # The written file must bring its own propagated clocks
  read_sdc $::env(HANDOFF_SDC)
}
source $::env(HANDOFF_RC)
read_spef $::env(HANDOFF_SPEF)

proc to_ns {seconds} {
  expr {[sta::time_sta_ui $seconds]}
}

# Worst path end from or to a port, for setup (max) or hold (min)
proc worst_end {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Slack table: port, direction, setup and hold slack in ns
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc by_name {ports} {
  lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports
}
set ends [dict create]
set table [dict create]
foreach port [concat [by_name [all_inputs]] [by_name [all_outputs]]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set row [list [get_property $port direction]]
  foreach side {max min} {
    set end [worst_end $port $side]
    dict set ends $name,$side $end
    lappend row [expr {$end eq "" ? "-" : [format %.6f [to_ns [$end slack]]]}]
  }
  dict set table $name $row
}
set file [open $::env(HANDOFF_SLACKS) w]
puts $file "port,direction,setup_ns,hold_ns"
dict for {name row} $table {
  puts $file [join [concat [list $name] $row] ,]
}
close $file
puts "handoff sdc: [dict size $table] ports timed, [llength $clock_ports] clock ports left out"

# Clock arrival at a pin in ns after the clock's rising edge, early (min) or
# late (max), as report_arrival prints it
proc clock_arrival {pin clock side} {
  with_output_to_variable text {report_arrival -digits 9 [get_pins $pin]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "handoff sdc: no rising $clock arrival at $pin"
  }
  set rise [to_ns [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  expr {($side eq "min" ? $early : $late) - $rise}
}

# A port delay from a reference pin becomes the delay plus the clock arrival
# there, early for hold of inputs and setup of outputs and late otherwise,
# which is how the timer counts it. Where launch or capture register and
# reference pin share part of the tree, the timer also credits the common
# path's pessimism to the port's worst path, so that credit is folded into
# the port's number too, and the slack stays exactly as with the project's
# constraints.
proc resolve {line} {
  set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
  if {![regexp $pattern $line -> command direction delay clock side pin port]} {
    error "handoff sdc: cannot resolve '$line'"
  }
  set side [string range $side 1 end]
  set early_side [expr {($direction eq "input") == ($side eq "min")}]
  set arrival [clock_arrival $pin $clock [expr {$early_side ? "min" : "max"}]]
  set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
  set end [dict get $::ends $port,$side]
  if {$end ne ""} {
    set value [expr {$value - [to_ns [$end check_crpr]]}]
  }
  format "%s %.6f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" $command $value $clock $side $port
}

if {$writing} {
  set mode $::env(HANDOFF_MODE)
  set out $::env(HANDOFF_WRITE)
  write_sdc -no_timestamp -digits 6 $out.raw
  set raw [open $out.raw]
  set file [open $out w]
  puts $file "# ICU, $mode mode, with the port delays resolved on this layout at the slow corner"
  set resolved 0
  while {[gets $raw line] >= 0} {
    if {[string match {*-reference_pin*} $line]} {
      set line [resolve $line]
      incr resolved
    }
    puts $file $line
  }
  close $raw
  close $file
  file delete $out.raw
  puts "handoff sdc: $mode, $resolved port delays resolved"
}

# Each port's setup and hold slack against the reference table
if {[info exists ::env(HANDOFF_SLACKS_REF)]} {
  set tolerance $::env(HANDOFF_TOLERANCE_PS)
  set file [open $::env(HANDOFF_SLACKS_REF)]
  gets $file
  set reference [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    dict set reference [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  set faults {}
  set worst 0.0
  set worst_at ""
  foreach name [lsort -unique [concat [dict keys $reference] [dict keys $table]]] {
    if {![dict exists $table $name] || ![dict exists $reference $name]} {
      lappend faults "$name is timed in one table only"
      continue
    }
    foreach check {setup hold} want [lrange [dict get $reference $name] 1 2] have [lrange [dict get $table $name] 1 2] {
      if {$want eq "-" || $have eq "-"} {
        if {$want ne $have} {
          lappend faults "$name $check: $have ns, reference $want ns"
        }
        continue
      }
      set difference [expr {abs($have - $want) * 1000.0}]
      if {$difference > $worst} {
        set worst $difference
        set worst_at "$name $check"
      }
      if {$difference > $tolerance} {
        lappend faults [format "%s %s: %s ns, reference %s ns, %.3f ps apart" $name $check $have $want $difference]
      }
    }
  }
  puts [format "handoff sdc: %d ports compared, worst difference %.4f ps (%s), tolerance %s ps" \
    [dict size $reference] $worst [expr {$worst_at eq "" ? "none" : $worst_at}] $tolerance]
  foreach fault [lrange $faults 0 9] {
    puts "handoff sdc: $fault"
  }
  if {[llength $faults]} {
    error "handoff sdc: [llength $faults] port slacks differ"
  }
}
