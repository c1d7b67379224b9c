# Power grid of the icu block, VDD and VSS only
#
# The standard cells get rails on Metal1, joined to vertical TopMetal1 straps,
# which are the block's supply pins. The SRAMs get horizontal Metal5 straps
# across their Metal4 pins (VDD!, VDDARRAY!, VSS!), joined to the TopMetal1
# straps above. TopMetal2 stays free for the chip top. Widths and pitches are
# a first estimate, derived in the run record of the first placement, until
# the IR analysis sets them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 200.0 -offset 100.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Sample banks, three straps of each net, every VDD strap across VDDARRAY! in R0 and MX
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist \
  -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width 4.0 -pitch 120.0 -offset 60.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Job memories, two straps of each net, all above the lower edge of VDDARRAY!
define_pdn_grid -name jobs -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid jobs -layer Metal5 -width 4.0 -pitch 40.0 -offset 50.0
add_pdn_connect -grid jobs -layers {Metal4 Metal5}
add_pdn_connect -grid jobs -layers {Metal5 TopMetal1}
