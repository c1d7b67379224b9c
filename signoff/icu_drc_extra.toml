# The kit's extra DRC rules (wells from NW.a on, latch-up) on a handed-off
# layout, run once on their own with --only drc, since they take hours on
# this die. LAYOUT may name a copy of the final folder, so that the run can
# go on while the build folder is rebuilt, and SYNTH the revision's netlist
# (build/icu/eco_ab/synth/icu.v for eco_ab).
include = "signoff/icu.limits.toml"
design = "design.json"
patience = 40

[vars]
layout = "build/icu/final"
synth = "build/icu/synth/icu.v"

[files]
synth = "$synth"
def = "$layout/icu.def"
gds = "$layout/icu.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/icu_func.sdc"]

[decks]
extra_rules = true
