# Floorplan checks after the grid
source $::env(ICU_FLOW)/checks.tcl
icu_check_macros
icu_check_supply -floorplanning
icu_check_sdc $::env(ICU_SDC)
