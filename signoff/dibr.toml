# =============================================================================
# dibr.toml
# Sign-off configuration of the flat block
# =============================================================================

include = "signoff/dibr.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/dibr/synth/dibr.v"
def   = "build/dibr/final/dibr.def"
gds   = "build/dibr/final/dibr.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan chains are stitched by location after placement. The RTL ties scan_out low and leaves scan_in unread."

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name   = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "No kit cell meets the 0.04 ns slew limit of the SRAM address and mask pins. The SDC max transition holds them instead."

# -----------------------------------------------------------------------------
# Shift-mode port budgets, as the specification sets them
# -----------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
