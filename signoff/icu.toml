# Sign-off of the flat ICU level
include = "signoff/icu.limits.toml"
design = "design.json"
patience = 4
# aclk is divided from the same synthesizer as clk, edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/icu/synth/icu.v"
def = "build/icu/final/icu.def"
gds = "build/icu/final/icu.gds"

# Updates that take their operand from a bank's second delayed result, on every
# bank, and SLOT_LENGTH kept through reads that follow writes of other registers.
# Then the odd half-chip offsets, for which design.json's list has no room
# beside prefetch. Without them the design's own bench keeps its coverage and
# the mutants it catches, and their start and register accesses are those of
# saturation, which stays in the list and so runs on the netlist too.
[[extra_bench]]
top = "icu_tb"
files = ["tb/icu_tb.sv"]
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
# too. They run once on their own (signoff/icu_drc_extra.toml): on the GDS of
# release 1.2 they ended after 1 h 45 min with no marker among 862 rules
# (runs/drc-extra-04.rst).
[decks]
extra_rules = false
