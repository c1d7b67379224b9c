# Pin order of the icu block
#
# in_* are centred on the west edge and out_* on the east edge, on Metal3.
# Every other port enters over the centre gap of the north row of banks,
# alternating between Metal2 and Metal4, west to east in the order below.
# The south edge has no pins.
source $::env(ICU_PLAN_TCL)

set west_order {in_valid in_ready in_antenna in_slot_start in_data}
set east_order {out_valid out_antenna out_slot_start out_data}
set north_order {
  s_axi_aw s_axi_w s_axi_b s_axi_ar s_axi_r aresetn aclk
  test_mode scan_en scan_in scan_out
  clk rst_n job_valid job_ready job_last job_data
}
set edge_pitch 1.68

# Ports by prefix in the order given, buses by index, the rest at the end
proc order_ports {names prefixes} {
  set ordered {}
  set taken [dict create]
  foreach prefix [concat $prefixes {""}] {
    set group {}
    foreach name $names {
      if {![dict exists $taken $name] && [string first $prefix $name] == 0} {
        dict set taken $name 1
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
          set base $name
          set index 0
        }
        lappend group [list $base $index $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $group]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

set block [ord::get_db_block]
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string first in_ $name] == 0} {
    lappend west $name
  } elseif {[string first out_ $name] == 0} {
    lappend east $name
  } else {
    lappend north $name
  }
}
set west [order_ports $west $west_order]
set east [order_ports $east $east_order]
set north [order_ports $north $north_order]

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# West and east, top to bottom around the middle of the spine
set y [expr {$::icu_pins_west + ([llength $west] - 1) * $edge_pitch / 2.0}]
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x0 $y] -force_to_die_boundary
  set y [expr {$y - $edge_pitch}]
}
set y [expr {$::icu_pins_east + ([llength $east] - 1) * $edge_pitch / 2.0}]
foreach name $east {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x1 $y] -force_to_die_boundary
  set y [expr {$y - $edge_pitch}]
}

# North, over the centre gap, with the two layers interleaved
lassign $::icu_pins_north north_x0 north_x1
set stride [expr {($north_x1 - $north_x0) / max(1, [llength $north] - 1)}]
if {2 * $stride < 0.48} {
  error "pins: [llength $north] north pins do not fit between $north_x0 and $north_x1 um"
}
set index 0
foreach name $north {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  set x [expr {$north_x0 + $index * $stride}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_y1] -force_to_die_boundary
  incr index
}
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
