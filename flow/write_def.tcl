# DEF and netlist of one step, for the checks, the pictures and equivalence
read_db $::env(RESULTS_DIR)/$::env(ICU_STEP).odb
write_def $::env(RESULTS_DIR)/$::env(ICU_STEP).def
write_verilog $::env(RESULTS_DIR)/$::env(ICU_STEP).v
