# =============================================================================
# dibr.toml
# Sign-off configuration of the flat block
# =============================================================================

include = "signoff/dibr.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/dibr/synth/dibr.v"
def   = "build/dibr/route/dibr.def"
gds   = "build/dibr/final/dibr.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
