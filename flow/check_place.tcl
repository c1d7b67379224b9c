# Placement checks, with the supply pins of new buffers joined first
source $::env(ICU_FLOW)/checks.tcl
global_connect
icu_check_macros
icu_check_supply
icu_check_constrained
icu_check_sdc $::env(ICU_SDC)
icu_check_ties
