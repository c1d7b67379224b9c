# Utilization of the floorplan against its target
foreach lef $::env(FIGURES_LEFS) {
  read_lef $lef
}
read_def $::env(FIGURES_FLOORPLAN_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Logic cells and macros. Fill, taps and end caps have no function and are
# left out, as the outline's own sizing leaves them out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(FIGURES_UTILIZATION)
set tolerance $::env(FIGURES_UTILIZATION_TOLERANCE)

puts [format "figure: floorplan %s" $::env(FIGURES_FLOORPLAN_DEF)]
puts [format "figure: core %.1f x %.1f um, %.0f um2" \
  [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $core_area]
puts [format "figure: %d cells, %.0f um2" $cells $cell_area]
puts [format "figure: %d macros, %.0f um2" $macros $macro_area]
puts [format "figure: utilization %.2f%% (target %.2f%%, within %.2f)" $utilization $target $tolerance]
puts [format "figure: cells over the core outside the macros %.2f%%" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

if {$cells == 0 || abs($utilization - $target) > $tolerance} {
  puts "FIGURES FAIL: utilization off its target"
  exit 1
}
puts "FIGURES PASS: utilization"
