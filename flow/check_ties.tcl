# Shared SRAM tie nets of the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(ICU_FLOW)/checks.tcl
icu_check_ties
