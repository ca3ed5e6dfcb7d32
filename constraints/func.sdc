# =============================================================================
# func.sdc
# Functional mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period 9.615
set ring_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off and the reset synchronizers are in use in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Boundary conditions
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM Liberty limits addr and wmask pins to 0.04 ns, which no cell
# meets. The flow reads a copy without that limit, and this design-wide limit
# holds those pins instead.
set_max_transition 0.75 [current_design]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Upconverter pixel port, west
set up_inputs  [get_ports up_* -filter "direction == input"]
set up_outputs [get_ports up_* -filter "direction == output"]
set_input_delay  {*}$core_edge -max [expr {0.65 * $core_period}] $up_inputs
set_input_delay  {*}$core_edge -min 0.0                          $up_inputs
set_output_delay {*}$core_edge -max [expr {0.65 * $core_period}] $up_outputs
set_output_delay {*}$core_edge -min 0.0                          $up_outputs

# Memory fabric streams, north
set fab_inputs  [get_ports fab_* -filter "direction == input"]
set fab_outputs [get_ports fab_* -filter "direction == output"]
set_input_delay  {*}$core_edge -max [expr {0.40 * $core_period}] $fab_inputs
set_input_delay  {*}$core_edge -min 0.0                          $fab_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $fab_outputs
set_output_delay {*}$core_edge -min 0.0                          $fab_outputs

# Second view, east
set sv_inputs  [get_ports sv_* -filter "direction == input"]
set sv_outputs [get_ports sv_* -filter "direction == output"]
set_input_delay  {*}$core_edge -max [expr {0.50 * $core_period}] $sv_inputs
set_input_delay  {*}$core_edge -min 0.0                          $sv_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] $sv_outputs
set_output_delay {*}$core_edge -min 0.0                          $sv_outputs

# Register ring, south
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0                          $ring_inputs
set_output_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_edge -min 0.0                          $ring_outputs

# Scan access, south
# The chains are idle in this mode. Their ports get the shift-mode share of
# the period, so that stitched chains stay timed here too. Chain 0 holds the
# ring-domain flops, so its ports are timed on ring_clk.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_edge -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0                          $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0                          $core_scan_outputs
set_input_delay  {*}$ring_edge -max [expr {0.40 * $ring_period}] [get_ports {scan_in[0]}]
set_input_delay  {*}$ring_edge -min 0.0                          [get_ports {scan_in[0]}]
set_output_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$ring_edge -min 0.0                          [get_ports {scan_out[0]}]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------

# Both reset pins are asynchronous to their clocks and enter only the first
# stage of a two-stage synchronizer in their own domain. One core period
# bounds the wire to the synchronizers, and hold is meaningless on an
# asynchronous pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# core_clk and ring_clk are asynchronous and meet only at synchronizers. The
# frame count crosses as a Gray code, so every crossing is bounded to one
# core period to keep its bits within one count of each other. Hold does not
# apply between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
