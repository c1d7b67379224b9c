# Sample banks and job memories at the places that flow/floorplan.py worked out
source $::env(ICU_PLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set planned [dict create]
foreach entry $::icu_macros {
  lassign $entry name master x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macros: $name is not in the netlist"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "macros: $name is a [[$inst getMaster] getName], not a $master"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  dict set planned [$inst getName] 1
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![dict exists $planned [$inst getName]]} {
    error "macros: [$inst getName] has no place in the floorplan"
  }
}

# Channels between banks stay free of logic during global placement
foreach box $::icu_channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
puts "macros: [dict size $planned] placed, [llength $::icu_channels] channels blocked"
