# Sign-off of revision eco_a: the base with ECO A, made on the base's routed
# database. The design is the patched copy that make writes, and the netlist
# its new synthesis, which the final layout is proved against.
include = "signoff/icu.limits.toml"
design = "build/icu/eco_a/src/design.json"
patience = 4
# aclk is divided from the same synthesizer as clk, edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/icu/eco_a/synth/icu.v"
def = "build/icu/eco_a/final/icu.def"
gds = "build/icu/eco_a/final/icu.gds"

[frozen]
start = "build/icu/final/icu.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_xbar.refused_count*"]
reason = "a functional ECO on the base's routed database: pins, their order, the outline and the clock tree stay; the nine refusal count flops of ECO A are the tree's only added sinks, on existing ungated clk leaves"

# Cells moved, resized or removed: the specification's limit for each ECO
[[goal]]
figure = "eco_disturbance"
value = "cells_resized + cells_moved + cells_removed"
max = 200


# The ECO's own runs, beside the twelve of the base. ECO A shows only at five
# lanes, so they run there too, with the workload.
[[extra_bench]]
top = "icu_tb"
files = ["build/icu/eco_a/src/tb/icu_tb.sv"]
plusargs = [
  "+test=eco_a_starve +cases=build/icu/eco_a/src/tests/cases",
  "+test=eco_a_io +cases=build/icu/eco_a/src/tests/cases",
  "+test=eco_a_clear +cases=build/icu/eco_a/src/tests/cases",
]

[[extra_bench]]
top = "icu_tb"
files = ["build/icu/eco_a/src/tb/icu_tb.sv"]
defines = ["ICU_LANES=5"]
plusargs = [
  "+test=workload +cases=build/icu/eco_a/src/tests/cases",
  "+test=eco_a_starve +cases=build/icu/eco_a/src/tests/cases",
  "+test=eco_a_io +cases=build/icu/eco_a/src/tests/cases",
  "+test=eco_a_clear +cases=build/icu/eco_a/src/tests/cases",
]

# The base's three extra runs on this revision's bench. Their vectors hold here
# too: at three lanes no lane is aged, and they touch no register that the
# ECOs add. The generator writes odd_offset's for this revision as for the base.
[[extra_bench]]
top = "icu_tb"
files = ["build/icu/eco_a/src/tb/icu_tb.sv"]
plusargs = ["+test=second_copy", "+test=length_hold", "+test=odd_offset"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/icu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icu_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous resets, sampled on both edges by each domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes rst_n straight through the core synchronizer to the asynchronous clears of the crossbar, bank and lane flops, so that scan controls them; the AXI domain has no asynchronous clear"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

# The kit's extra rules (wells from NW.a on, latch-up) take hours on this
# 9.1 mm2 die, and a release run of a block over 10,000 cells leaves them out
# too. They run once on their own (signoff/icu_drc_extra.toml), on the
# handed-off base and eco_ab. This revision's layout has not been run with
# them; its base layers are those of eco_ab, which passed with no marker in
# release 1.2 (runs/drc-extra-05.rst).
[decks]
extra_rules = false
