# Picture of the routed block: cells, macros and signal wires, without the grid and the fill cells
foreach lef $::env(ICU_LEFS) {
  read_lef $lef
}
read_def $::env(ICU_DEF)

# Cells are drawn only where they span a few pixels, so the scale is set by the die
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set options {}
foreach control {Blockages/Placement Nets/Power Nets/Ground Layers/Metal1 Layers/TopMetal1 {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
save_image -resolution [expr {$width / 1500.0}] {*}$options $::env(ICU_IMAGE)
