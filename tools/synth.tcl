# Synthesis of the ICU at the slow corner
lassign $argv out lanes threads shape
set sources [lrange $argv 4 end]
file mkdir $out

set_thread_count $threads

# Slow corner: cells first, since the first library sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells
# Scan flops are swapped in after the floorplan, and clock gates come from
# the RTL only, so neither may be inferred here.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register keeps its RTL name and polarity, also constant and equal
# ones, so that the equivalence and sign-off checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$shape eq "HIER"} {
    set_keep_hierarchy -all
}

# Design and constraints
# The constraints source the sign-off helper for their port budgets, which
# lies outside the project, so its folder is opened to the SDC reader.
read_rtl -top icu -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff constraints/icu_func.sdc

synthesize -stages $out/stages -removed $out/removed.tsv

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 1000 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_check_types -max_fanout -violators > $out/fanout.txt

# Netlist and the constraints that go with it to the layout
write_netlist $out/icu.v
set source [open constraints/icu_func.sdc]
set text [netlist_names [read $source]]
close $source
set target [open $out/icu.sdc w]
puts -nonewline $target $text
close $target
