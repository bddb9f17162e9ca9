# ============================================================================
# admiral.toml  --  sign-off configuration of the chip level
# ============================================================================

include = "signoff/admiral.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/admiral.v"
def   = "build/final/admiral.def"
gds   = "build/final/admiral.gds"

# Corners: the kit's three, with the pad library beside the cells
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# Memories: the kit's macros, simulated by the bench's own models
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[routing]
top_supply_layer = "TopMetal2"
