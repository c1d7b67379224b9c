# Constraints of the stitched design, read afresh from the synthesis SDC
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ICU_STEP).odb
read_sdc $::env(ICU_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ICU_STEP).sdc
