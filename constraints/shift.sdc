# =============================================================================
# shift.sdc
# Scan shift mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set shift_period 40.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Every flop shifts, every clock gate is held open and the reset pins reach
# the flops directly, bypassing the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Boundary conditions
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Same limit as the functional mode, standing in for the SRAM pins' own.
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

# Every input and output takes 40% of the shift period (16 ns) outside the
# block, in both clock domains.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]
set outside [expr {0.40 * $shift_period}]

# Scan chain 0 holds the ring-domain flops, the other chains the core ones.
set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[0]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[0]}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_inputs  [concat [get_ports {up_* fab_* sv_* core_rst_n} -filter "direction == input"] $core_scan_inputs]
set core_outputs [concat [get_ports {up_* fab_* sv_*} -filter "direction == output"] $core_scan_outputs]

# Core clock domain
set_input_delay  {*}$core_edge -max $outside $core_inputs
set_input_delay  {*}$core_edge -min 0.0      $core_inputs
set_output_delay {*}$core_edge -max $outside $core_outputs
set_output_delay {*}$core_edge -min 0.0      $core_outputs

# Ring clock domain
set_input_delay  {*}$ring_edge -max $outside $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0      $ring_inputs
set_output_delay {*}$ring_edge -max $outside $ring_outputs
set_output_delay {*}$ring_edge -min 0.0      $ring_outputs

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# Chains never cross between the domains, whose trees are built apart.
# Paths between them are bounded to one shift period, and hold does not
# apply between the two trees.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
