# =============================================================================
# dibr_eco.toml
# Sign-off configuration of the kit-update ECO
# =============================================================================

include = "signoff/dibr.limits.toml"
design  = "design.json"
patience = 3

[vars]
results    = "build/dibr_eco"
frozen     = "build/dibr"
kit_update = "build/kit_update"
handoff    = "build/handoff"

# The function is the frozen one, so the frozen synthesized netlist stays
# the reference of the equivalence check.
[files]
synth = "$frozen/synth/dibr.v"
def   = "$results/final/dibr.def"
gds   = "$results/final/dibr.gds"

# -----------------------------------------------------------------------------
# Corners with the kit update's raised capacitance
# -----------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
rcx  = "$kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx  = "$kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx  = "$kit_update/rules.openrcx.sky130A.min.calibre"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

[frozen]
start  = "$frozen/final/dibr.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "Netlist, logic, placement and base layers are left out because the ECO rebuilds each three-input XOR and XNOR from two-input cells, resizes and adds cells, moves resized cells that grow into the next sites and lays the fill again. The ECO's own count holds every such change to the specification's share of the standard cells."

# Changed cells as a share of the frozen placed cells. A cell that is both
# resized and moved counts twice here, once in the ECO's own count.
[[goal]]
figure = "eco_changed_cells_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 8

# -----------------------------------------------------------------------------
# Committed hand-off views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/generated/dibr.lef"
built     = "$handoff/eco/dibr.lef"

[[rebuilt]]
committed = "views/generated/dibr_*.lib"
built     = "$handoff/eco/dibr_*.lib"

# -----------------------------------------------------------------------------
# Implementation, as in the frozen configuration
# -----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$frozen/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$frozen/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
# Scan port budgets, as the specification sets them
# -----------------------------------------------------------------------------

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# The chains idle in the functional mode, and their ports keep the shift
# share of their own clock's period there.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# -----------------------------------------------------------------------------
# Clock-domain crossings, as the specification lists them
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_station.req_q", "u_ring.u_core.ack_q", "u_ring.u_core.need_params_q",
          "u_ring.u_core.frame_count_gray_q", "u_ring.u_core.error_toggle_q", "u_ring.u_station.error_seen_q"]
reason = "Transfer request and acknowledge levels, the resend request, the Gray-coded frame count (one bit changes per frame) and the error toggle and its acknowledge, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_held.q"]
to     = ["u_ring.u_core.u_captured.q"]
reason = "The held bank changes only at an accepted commit and is stable while req or the synchronized ack is high; the captured set loads it through its clock gate only when the synchronized req is high and ack is low"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1_q", "u_held_reset_sync.stage1_q", "u_keep_reset_sync.stage1_q"]
reason = "Core reset pin into the first stage of the core reset synchronizer, and with the ring reset pin into the first stages of the held-bank (ring_clk) and input-stream (core_clk) reset synchronizers, so each reset asserts and releases at ring_clk or core_clk edges"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1_q", "u_held_reset_sync.stage1_q", "u_keep_reset_sync.stage1_q"]
reason = "Ring reset pin into the first stage of the ring reset synchronizer, and with the core reset pin into the first stages of the held-bank (ring_clk) and input-stream (core_clk) reset synchronizers, so each reset asserts and releases at ring_clk or core_clk edges"

[[crossing]]
scheme = "other"
from   = ["u_held_reset_sync.stage2_q"]
to     = ["u_ring.u_core.error_toggle_q"]
reason = "The held-bank reset clears the core's error toggle. It asserts at least one ring_clk period after core_rst_n falls, when the core reset has already asserted, and ends within 100 ns of the first pin rising, inside the core reset or its initial clear, so the toggle has no clock edge to race"
