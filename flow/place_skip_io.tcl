# After the first global placement: scan chains and shared tie cells, both by location
source $::env(ICU_FLOW)/scan_stitch.tcl
source $::env(ICU_FLOW)/ties.tcl
