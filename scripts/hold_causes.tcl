# Hold cells of a routed layout, counted by the cause that they repair

# Inputs
set missing {}
foreach name {HOLD_LEFS HOLD_LIBS HOLD_DEF HOLD_NETLIST HOLD_SPEF HOLD_FUNC_SDC HOLD_SHIFT_SDC HOLD_GROUPS HOLD_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
    continue
  }
  if {$name ne "HOLD_WORK" && $::env($name) ne "extract"} {
    foreach file $::env($name) {
      if {![file readable $file]} {
        lappend missing $file
      }
    }
  }
}
if {[llength $missing]} {
  puts "hold cells: missing input [join $missing {, }]"
  puts "HOLD CAUSES FAIL"
  exit 1
}
set started [clock seconds]

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_DEF)

# Parasitics read, or extracted from the routing with the platform's layer
# and via resistances set first, as the flow sets them
set spef $::env(HOLD_SPEF)
if {$spef eq "extract"} {
  source $::env(HOLD_RC)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HOLD_RCX)
  set spef $::env(HOLD_WORK)/fast.spef
  write_spef $spef
}
read_spef -name routed $spef
source $::env(HOLD_GROUPS)

# Hold cells
#
# Every hold repair of the flow, at the tree, after global routing, on the
# routed layout and in the ECO routing, names its cells hold<N>. The shift step (flow/shift_hold.tcl)
# runs the same repair and adds scan_delay<N> cells of its own in front of the
# bank flops that head a chain. Clock delay cells (bank*_clock_delay*,
# port_clock_lift*, aclk_align*, request_clock_delay*) move clock edges and
# are not counted.
set hold_pattern {^(hold|scan_delay)[0-9]+$}
set hold_masters {^sg13g2_(buf_[0-9]+|dlygate4sd[1-3]_1)$}
set failures {}
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp $hold_pattern $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp $hold_masters $master]} {
    lappend failures "$name is a $master, which no hold repair uses"
  }
  lappend hold_cells $name
}
set hold_cells [lsort -dictionary $hold_cells]

# The netlist beside the layout must hold the same cells
set netlist_cells {}
set file [open $::env(HOLD_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+)\s+\\?((hold|scan_delay)[0-9]+)\s} $line -> master name]} {
    lappend netlist_cells $name
  }
}
close $file
set netlist_cells [lsort -dictionary $netlist_cells]
puts "hold cells: [llength $hold_cells] in $::env(HOLD_DEF), [llength $netlist_cells] in $::env(HOLD_NETLIST)"
set layout_only [dict create {*}[join [lmap cell $hold_cells {list $cell 1}]]]
foreach cell $netlist_cells {
  if {[dict exists $layout_only $cell]} {
    dict unset layout_only $cell
  } else {
    lappend failures "$cell is a hold cell of the netlist alone"
  }
}
foreach cell [dict keys $layout_only] {
  lappend failures "$cell is a hold cell of the layout alone"
}
if {[llength $hold_cells] == 0} {
  lappend failures "no hold cells in $::env(HOLD_DEF)"
}

# One mode's constraints on the routed parasitics. The analysis keeps one
# scene at a time, because a second scene defined on the same Liberty files
# and parasitics leaves the first without paths.
proc read_mode {mode sdc} {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(HOLD_LIBS) -spef routed
  # The port budgets count from the mean arrival on the built tree
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Register groups
#
# Port registers follow the flow's own definition, taken on the functional
# constraints. Bank registers are the flops and clock gates under
# g_bank[*].u_bank, and spare flops those named spare_*.
read_mode func $::env(HOLD_FUNC_SDC)
set port_registers [dict create]
foreach clock {clk aclk} {
  foreach pin [icu_port_register_clock_pins $clock] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "hold cells: [dict size $port_registers] port registers"
if {[dict size $port_registers] == 0} {
  lappend failures "no port registers found"
}

proc group_of {pin clock} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^g_bank\[\d+\]\.u_bank\.u_sram\.u_macro$} $name] && [string match RM_IHPSG13_2P_* $master]} {
    return bank_sram
  }
  if {[regexp {^u_job_rx\.g_mem\[\d+\]\.u_sram\.u_macro$} $name] && [string match RM_IHPSG13_1P_* $master]} {
    return job_sram
  }
  if {[string match RM_IHPSG13_* $master]} {
    return sram
  }
  if {[dict exists $::port_registers $name]} {
    return port_register
  }
  if {$clock eq "aclk"} {
    return aclk
  }
  if {$clock ne "clk"} {
    return "unclocked"
  }
  if {[regexp {^g_bank\[\d+\]\.u_bank\.} $name]} {
    return bank
  }
  return nominal
}

# Scan inputs of the scan flops, and the chain outputs. Only the shift
# constraints time paths into these.
proc is_scan_end {pin} {
  if {[get_property $pin is_port]} {
    return [string match scan_out* [get_full_name $pin]]
  }
  expr {[get_property $pin lib_pin_name] in {SCD SI} &&
    [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]}
}

# Worst hold path through a cell's output in the mode read last, among the
# scan ends or among the others, as {slack start end start_clock end_clock}.
# The path through the cell also reaches past any logic that follows it.
proc worst_through {cell scan_ends} {
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  set worst {}
  foreach path [find_timing_paths -through $output -path_delay min \
      -group_path_count 8 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[is_scan_end $end] != $scan_ends} {
      continue
    }
    set slack [get_property $path slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} {
      continue
    }
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set worst [list $slack [get_property $path startpoint] $end \
      [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
      [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]]
  }
  return $worst
}

# Functional paths under the functional constraints, then scan paths in shift
set worst [dict create func [dict create] shift [dict create]]
foreach cell $hold_cells {
  dict set worst func $cell [worst_through $cell 0]
}
puts "hold cells: functional paths traced after [expr {[clock seconds] - $started}] s"
read_mode shift $::env(HOLD_SHIFT_SDC)
foreach cell $hold_cells {
  dict set worst shift $cell [worst_through $cell 1]
}
puts "hold cells: scan paths traced after [expr {[clock seconds] - $started}] s"

# Causes
#
# A cell goes to the path with the least hold slack through it at the fast
# corner, a functional one or a scan one, and equal slacks go to the
# functional path. A chain of hold cells in front of one endpoint is counted
# cell by cell, so every cell of it goes to that endpoint's cause. A cell
# that feeds several endpoints counts once, for the worst of them. Shift
# paths end at a scan input or a chain output. On a functional path the
# first rule below that matches decides, so a path from an input port into
# a bank SRAM counts for the SRAM, and one from a port register into a
# nominal flop falls to other.
set causes {
  "nominal to nominal"
  "into bank registers"
  "bank to nominal"
  "bank SRAM inputs"
  "job SRAM inputs"
  "scan nominal to nominal"
  "scan nominal to bank"
  "scan bank to nominal"
  "scan bank to bank"
  "scan other"
  "port registers and ports"
  "aclk domain"
  "other"
}
proc cause_of {mode start end start_clock end_clock} {
  set from [group_of $start $start_clock]
  set to [group_of $end $end_clock]
  if {$mode eq "shift"} {
    if {$to eq "port"} {
      return "port registers and ports"
    }
    if {$from in {nominal bank} && $to in {nominal bank}} {
      return "scan $from to $to"
    }
    return "scan other"
  }

  if {$to eq "bank_sram"} {
    return "bank SRAM inputs"
  }
  if {$to eq "job_sram"} {
    return "job SRAM inputs"
  }
  if {$from eq "port" || $to in {port port_register}} {
    return "port registers and ports"
  }
  if {$from eq "aclk" || $to eq "aclk"} {
    return "aclk domain"
  }
  if {$to eq "bank"} {
    return "into bank registers"
  }
  if {$from eq "bank" && $to eq "nominal"} {
    return "bank to nominal"
  }
  if {$from eq "nominal" && $to eq "nominal"} {
    return "nominal to nominal"
  }
  return other
}

set counts [dict create]
foreach cause $causes {
  dict set counts $cause 0
}
set others {}
set unclassified {}
set table [open $::env(HOLD_WORK)/hold_cells.csv w]
puts $table "cell,master,cause,mode,slack_ns,startpoint,endpoint,start_group,end_group"
foreach cell $hold_cells {
  set func [dict get $worst func $cell]
  set shift [dict get $worst shift $cell]
  if {[llength $func] == 0 && [llength $shift] == 0} {
    lappend unclassified $cell
    puts $table "$cell,[get_property [get_cells $cell] ref_name],unclassified,,,,,,"
    continue
  }
  set mode func
  set path $func
  if {[llength $func] == 0 || ([llength $shift] && [lindex $shift 0] < [lindex $func 0])} {
    set mode shift
    set path $shift
  }
  lassign $path slack start end start_clock end_clock
  set cause [cause_of $mode $start $end $start_clock $end_clock]
  dict incr counts $cause
  set line [format "%s,%s,%s,%s,%.4f,%s,%s,%s,%s" $cell [get_property [get_cells $cell] ref_name] $cause $mode \
    $slack [get_full_name $start] [get_full_name $end] [group_of $start $start_clock] [group_of $end $end_clock]]
  puts $table $line
  if {$cause eq "other"} {
    lappend others $line
  }
}
close $table

# Counts
set total 0
foreach cause $causes {
  puts "hold cells: $cause: [dict get $counts $cause]"
  incr total [dict get $counts $cause]
}
puts "hold cells: unclassified: [llength $unclassified]"
incr total [llength $unclassified]
puts "hold cells: total: $total"
foreach line $others {
  puts "hold cells: other: $line"
}
foreach cell $unclassified {
  puts "hold cells: unclassified: $cell has no timed hold path"
}
if {[llength $unclassified]} {
  lappend failures "[llength $unclassified] hold cells have no cause"
}
if {$total != [llength $hold_cells]} {
  lappend failures "the causes add up to $total of [llength $hold_cells] hold cells"
}
puts "hold cells: run time [expr {[clock seconds] - $started}] s"

# Bounds by cause, from the specification's table of release 1.2's counts.
# A cause over its bound fails unless tb/pending holds a row
# hold_<cause, spaces as underscores>, and then only up to the count that
# the row gives as "listed at N cells" at the start of its reason.
set pending [dict create]
if {[info exists ::env(HOLD_PENDING)]} {
  if {![file readable $::env(HOLD_PENDING)]} {
    lappend failures "missing pending list $::env(HOLD_PENDING)"
  } else {
    set file [open $::env(HOLD_PENDING)]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\S+)\s*(.*)$} $line -> name reason]} {
        dict set pending $name $reason
      }
    }
    close $file
  }
}
if {[info exists ::env(HOLD_BOUNDS)]} {
  foreach {cause bound} $::env(HOLD_BOUNDS) {
    set cause [string map {_ { }} $cause]
    if {![dict exists $counts $cause]} {
      lappend failures "no cause named $cause"
      continue
    }
    set count [dict get $counts $cause]
    set name "hold_[string map {{ } _} $cause]"
    if {$count <= $bound} {
      set verdict met
    } elseif {[dict exists $pending $name]} {
      if {![regexp {^listed at ([0-9]+) cells} [dict get $pending $name] -> listed]} {
        set verdict "MISS, pending row without 'listed at N cells'"
        lappend failures "$cause: pending row $name gives no count as 'listed at N cells'"
      } elseif {$count <= $listed} {
        set verdict "MISS, pending (listed at $listed cells)"
      } else {
        set verdict "MISS, over its pending count of $listed cells"
        lappend failures "$cause: $count hold cells over the pending count of $listed"
      }
    } else {
      set verdict MISS
      lappend failures "$cause: $count hold cells over the bound of $bound"
    }
    puts "hold cells: bound: $cause: $count (bound $bound): $verdict"
  }
}

foreach failure $failures {
  puts "hold cells: $failure"
}
if {[llength $failures]} {
  puts "HOLD CAUSES FAIL"
  exit 1
}
puts "HOLD CAUSES PASS"
