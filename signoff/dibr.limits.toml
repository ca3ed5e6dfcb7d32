# ==============================================================================
# dibr.limits.toml - Lobatse-DIBR sign-off limits
# ==============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 113000        # 85,000 planned; the size bar of 1.5 times this allows twice the plan

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 9.615          # 104 MHz
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0           # 20 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0           # 25 MHz scan shift
uncertainty_ns = [0.05, 0.29]

# ------------------------------------------------------------------------------
# Port budgets by interface, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["up_*"]           # upconverter pixel port, west
modes      = ["func"]
input_pct  = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name       = ["fab_*"]          # memory-fabric depth and vector streams, north
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["sv_*"]           # second view to the output formatter, east
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = ["ring_*"]         # register ring, south, against ring_clk
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name    = ["*"]
modes   = ["shift"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# ------------------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "met5"
top_supply_layer = "met5"

[limits]
ir_drop_pct = 3

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_pixels_per_clock"
min    = 2.8

[[goal]]
figure = "die_area_um2"
max    = 6900000        # outline at 56% utilization: 3,120 x 2,200 um at RTL freeze, plus 0.5%

[[goal]]
figure = "die_aspect"
value  = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max    = 1.5
