# The kit's extra DRC rules (wells from NW.a on, latch-up) on the base
# layout, run once on their own with --only drc, since they take hours on
# this die. LAYOUT may name a copy of the final folder, so that the run can
# go on while the build folder is rebuilt.
include = "signoff/icu.limits.toml"
design = "design.json"
patience = 40

[vars]
layout = "build/icu/final"

[files]
synth = "build/icu/synth/icu.v"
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
