# Spare clusters, then the floorplan checks
source $::env(ICU_FLOW)/spares.tcl
source $::env(ICU_FLOW)/check_floorplan.tcl
