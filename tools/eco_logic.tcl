# Synthesis of an ECO's added logic at the slow corner, as for the block.
# A fourth argument lists the only cells allowed, for a change made of spares.
lassign $argv out top source allowed
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells and registers as in the block's synthesis
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
if {$allowed ne ""} {
  set library [open $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set barred {}
  foreach {match cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $library]] {
    if {$cell ni $allowed} {
      lappend barred $cell
    }
  }
  close $library
  if {[llength $barred] == 0} {
    error "eco logic: no cells found in the library"
  }
  set_dont_use $barred
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $source
create_clock -name clk -period 9.300 [get_ports clk]
synthesize

report_cell_usage > $out/cells.txt
write_netlist $out/logic.v
