# Clock offsets behind the built tree, then the constraints again and repair
source $::env(ICU_FLOW)/clock_latency.tcl

# Bank offset
#
# Each bank's flops capture the SRAM read late and launch the port B write
# late, which the SRAM's long hold on its inputs needs. The delay cells go in
# front of the bank's own clock buffer from flow/bank_clock.tcl, and the same
# pair in front of its capture gate at the SRAM pins.
set delay_cells {}
foreach root [get_cells bank*_clock_root*] {
  regexp {^bank(\d+)_clock_root} [get_full_name $root] -> bank
  set input [get_pins -of_objects $root -filter "direction == input"]
  unset_dont_touch $root
  foreach cell $::env(ICU_BANK_CLOCK_DELAY) {
    set delay [insert_buffer -buffer_cell $cell -load_pins $input \
      -buffer_name bank${bank}_clock_delay -net_name bank${bank}_clock_delayed]
    set input [get_pins -of_objects $delay -filter "direction == input"]
    lappend delay_cells $delay
  }
  lappend delay_cells $root
}
foreach gate [get_cells g_bank*.u_bank.u_capture_gate.*] {
  if {![string match *lgcp* [get_property $gate ref_name]]} {
    continue
  }
  regexp {^g_bank\[(\d+)\]} [get_full_name $gate] -> bank
  set input [get_pins -of_objects $gate -filter "name == CLK"]
  foreach cell $::env(ICU_BANK_CLOCK_DELAY) {
    set delay [insert_buffer -buffer_cell $cell -load_pins $input \
      -buffer_name bank${bank}_capture_delay -net_name bank${bank}_capture_delayed]
    set input [get_pins -of_objects $delay -filter "direction == input"]
    lappend delay_cells $delay
  }
}
if {[llength $delay_cells] == 0} {
  error "post cts: no bank clock buffers"
}

# clk port registers later
#
# Port budgets count from the mean clock arrival over all registers, and
# sign-off holds every port register within 0.5 ns of that mean. The banks'
# offset lifts the mean about 0.35 ns above the other flops, and on the gated
# tree the earliest port register came out 0.51 ns before it. A buffer in
# front of the clk port registers of each leaf moves them all about 0.1 ns
# later; the port budgets follow, since they count from the mean.
set lifted 0
set by_leaf [dict create]
foreach pin [icu_port_register_clock_pins clk] {
  dict lappend by_leaf [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {leaf pins} $by_leaf {
  lappend delay_cells [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
    -buffer_name port_clock_lift -net_name port_clock_lifted]
  incr lifted [llength $pins]
}
puts "port registers: $lifted clk port registers behind [dict size $by_leaf] buffers"

# aclk beside clk
#
# Every path between the two clocks is timed as synchronous, but aclk has a
# small tree near the north pins and clk one across the whole die. Delay
# cells behind the aclk port's own buffer bring the aclk port registers to the
# mean arrival of the clk port registers, at the slow corner, since the two
# ports' budgets count from there. Each kind of cell goes in while the gap is
# over the value beside it, the longest delay first. On the routed,
# extracted layout the long clk tree gains about 0.13 ns against the short
# aclk one, so aclk is left ICU_ALIGN_LEAD ahead here.
set core_pins [icu_port_register_clock_pins clk]
set axi_pins [icu_port_register_clock_pins aclk]
puts "aclk alignment: [llength $core_pins] clk and [llength $axi_pins] aclk port registers"
if {[llength $core_pins] == 0 || [llength $axi_pins] == 0} {
  error "post cts: no port registers to align"
}
set net [get_nets -of_objects [get_ports aclk]]
set loads [get_pins -of_objects $net -filter "direction == input"]
if {[llength $loads] == 1 && [get_property [get_cells -of_objects $loads] is_buffer]} {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]]
}
set aclk_root [get_full_name $net]
estimate_parasitics -placement
set lead $::env(ICU_ALIGN_LEAD)
foreach {cell above} $::env(ICU_ALIGN_CELLS) {
  while {[icu_mean_latency $core_pins slow] - [icu_mean_latency $axi_pins slow] - $lead > $above} {
    lappend delay_cells [insert_buffer -buffer_cell $cell -net [get_nets $aclk_root] \
      -buffer_name aclk_align -net_name aclk_aligned]
    estimate_parasitics -placement
  }
}
puts [format "aclk alignment: aclk %.3f ns before clk at the port registers" \
  [expr {[icu_mean_latency $core_pins slow] - [icu_mean_latency $axi_pins slow]}]]

# aclk registers that launch into clk later
#
# Every path between the two clocks carries 0.35 ns of hold uncertainty.
# The aclk registers of u_regs that launch into clk registers (the request
# registers behind u_regs' request gate, the request toggle and axi_up)
# reach them through one or two gates, and they load from aclk registers
# straight, with 0.23 ns or more of hold slack at the fast corner, where
# only 0.05 ns of uncertainty applies. So a delay cell in front of their
# clock moves that margin from the aclk side, which has it, to the
# crossings, which lack it, in place of a hold cell on each crossing path.
# The port registers keep their alignment. A clock gate whose registers all
# launch into clk takes the cell in front of it; other such registers take
# one behind their leaf.
set clk_registers [dict create]
foreach pin [icu_register_clock_pins clk] {
  dict set clk_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set aclk_ports [dict create]
foreach pin [icu_port_register_clock_pins aclk] {
  dict set aclk_ports [get_full_name [get_cells -of_objects $pin]] 1
}
set launching [dict create]
foreach pin [icu_register_clock_pins aclk] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $aclk_ports [get_full_name $cell]]} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach end [get_fanout -from $outputs -flat -endpoints_only] {
    if {![get_property $end is_port] &&
        [dict exists $clk_registers [get_full_name [get_cells -of_objects $end]]]} {
      dict set launching [get_full_name $pin] $pin
      break
    }
  }
}
if {[dict size $launching] == 0} {
  error "post cts: no aclk register launches into clk"
}
# The clock gate or leaf above a register clock pin, through the tree's
# buffers and inverters
proc icu_clock_root {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list leaf [get_full_name [get_nets -of_objects $pin]]]
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      return [list gate [get_full_name $cell]]
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return [list leaf [get_full_name [get_nets -of_objects $pin]]]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return [list leaf [get_full_name [get_nets -of_objects $pin]]]
}
set behind [dict create]
foreach pin [icu_register_clock_pins aclk] {
  dict lappend behind [icu_clock_root $pin] [get_full_name $pin]
}
set groups [dict create]
dict for {name pin} $launching {
  set root [icu_clock_root $pin]
  set all_launch 1
  foreach other [dict get $behind $root] {
    if {![dict exists $launching $other]} {
      set all_launch 0
    }
  }
  if {[lindex $root 0] eq "gate" && $all_launch} {
    dict set groups $root [get_pins -of_objects [get_cells [lindex $root 1]] -filter "name == CLK"]
  } else {
    dict lappend groups [list leaf [get_full_name [get_nets -of_objects $pin]]] $pin
  }
}
set request_cells 0
dict for {root input} $groups {
  foreach cell $::env(ICU_REQUEST_CLOCK_DELAY) {
    set delay [insert_buffer -buffer_cell $cell -load_pins $input \
      -buffer_name request_clock_delay -net_name request_clock_delayed]
    set input [get_pins -of_objects $delay -filter "direction == input"]
    lappend delay_cells $delay
    incr request_cells
  }
  puts "request clock: delay in front of [lindex $root 0] [lindex $root 1]"
}
puts "request clock: [dict size $launching] aclk registers launch into clk, behind $request_cells delay cells"

# clk capture gates of aclk crossings earlier
#
# Of the crossings from the request registers, those into slot_length lack
# the most hold: one or two gates of logic, under the 0.35 ns of inter-clock
# uncertainty, and sign-off reads them about 0.17 ns shorter than the flow's
# extraction, so each took a hold cell. Their registers sit behind
# u_regs' length gate, which loads from the request registers alone and
# launches into clk registers only, where hold has the 0.05 ns of uncertainty
# within one clock. The clock input of such a capture gate
# (flow/clock_latency.tcl) goes in higher up the tree, on the first net of
# the same sense whose arrival at the fast corner is at least
# ICU_CAPTURE_CLOCK_LEAD ahead of its leaf, and which has a pin within
# ICU_CAPTURE_CLOCK_REACH of the gate. The gate's registers leave the
# nominal group: the routed balance pads none of them, and the clock
# targets give them a group of their own (specification, Clock
# distribution).
set capture_lead $::env(ICU_CAPTURE_CLOCK_LEAD)
set capture_gates [icu_capture_gates]
if {[llength $capture_gates] == 0} {
  error "post cts: no clk clock gate captures aclk crossings alone"
}
set block [ord::get_db_block]
foreach gate $capture_gates {
  set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
  set before [icu_mean_latency [list $clock_pin] fast]
  set leaf [get_nets -of_objects $clock_pin]
  set net $leaf
  set inverted 0
  set target ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      break
    }
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -of_objects $input]
    if {!$inverted && $before - [icu_mean_latency [list $input] fast] >= $capture_lead} {
      set target $net
      break
    }
  }
  if {$target eq ""} {
    error "post cts: no tree net above [get_full_name $gate] arrives $capture_lead ns ahead of its leaf"
  }
  # The gate joins the net near one of its pins: a net whose pins all lie
  # far off would take a long wire, which slows every branch below it
  set gate_box [[$block findInst [get_full_name $gate]] getBBox]
  set reach ""
  foreach iterm [[$block findNet [get_full_name $target]] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {(abs([$box xCenter] - [$gate_box xCenter]) + abs([$box yCenter] - [$gate_box yCenter])) \
      / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$reach eq "" || $distance < $reach} {
      set reach $distance
    }
  }
  if {$reach > $::env(ICU_CAPTURE_CLOCK_REACH)} {
    error [format "post cts: net %s lies %.0f um from %s, over %s um" [get_full_name $target] $reach \
      [get_full_name $gate] $::env(ICU_CAPTURE_CLOCK_REACH)]
  }
  set iterm [[$block findInst [get_full_name $gate]] findITerm CLK]
  $iterm disconnect
  $iterm connect [$block findNet [get_full_name $target]]
  if {[llength [get_pins -quiet -of_objects $leaf -filter "direction == input"]] == 0} {
    error "post cts: leaf [get_full_name $leaf] drives nothing once [get_full_name $gate] left it"
  }
  estimate_parasitics -placement
  puts [format "capture clock: %s from %s to %s, whose nearest pin lies %.0f um off, %.3f ns earlier at the fast corner" \
    [get_full_name $gate] [get_full_name $leaf] [get_full_name $target] $reach \
    [expr {$before - [icu_mean_latency [list $clock_pin] fast]}]]
}

# The repairs must keep these cells, and the spare flops too, which the
# tree builder had to see without dont_touch
foreach cell $delay_cells {
  set_dont_touch $cell
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement
icu_report_latencies

# Scan enable and test mode buffered for slew
#
# Their case analysis keeps both nets out of every repair, and the scan
# enable's tree from placement has leaves that span a bank row. The case
# analysis is lifted for one repair, and the constraints read below set it
# again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(ICU_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup and hold at both corners; the hold repair pads only the ends that
# miss the margin (ICU_HOLD_REPAIR_ARGS, see flow/config.mk)
repair_timing_helper {*}$::env(ICU_HOLD_REPAIR_ARGS)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
icu_report_latencies
foreach scene [sta::scenes] {
  icu_report_banks [$scene name]
}

source $::env(ICU_FLOW)/checks.tcl
global_connect
check_placement -verbose
icu_check_supply
icu_check_constrained
icu_check_fanout
icu_check_ties
