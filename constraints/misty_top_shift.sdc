# ===========================================================================
# misty_top_shift.sdc  Top constraints, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks clk and ctrl_clk
# ---------------------------------------------------------------------------
# Both clocks shift at 100 MHz and rise together.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]

set_clock_uncertainty -setup 22 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold  6  [get_clocks {clk ctrl_clk}]
set_max_transition 80 -clock_path [get_clocks {clk ctrl_clk}]

# The clock controller may skew the two clock ports by 15 ps, which is
# added to the uncertainty of every path between them.
set_clock_uncertainty -setup 37 -from [get_clocks clk]      -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 37 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  21 -from [get_clocks clk]      -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold  21 -from [get_clocks ctrl_clk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift mode holds the scan enable and the test mode high. The test mode
# bypasses the reset synchronizers, so the resets are timed inputs here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Limits, drive and load
# ---------------------------------------------------------------------------
set_max_transition 120 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_outside    [at_mean_arrival clk]
set control_outside [at_mean_arrival ctrl_clk]

# ---------------------------------------------------------------------------
# Core ports on clk
# ---------------------------------------------------------------------------
set core_inputs [get_ports {scan_en test_mode shot_valid shot_outcome cmd_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {shot_ready cmd_valid cmd_delay* cmd_index*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# Both resets are asserted asynchronously and released through their
# synchronizers, as in functional mode. They are bounded by the shift
# mode's 7 ns inside the block, with no hold check.
set_max_delay 7000 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# ---------------------------------------------------------------------------
# Control ports on ctrl_clk
# ---------------------------------------------------------------------------
set control_inputs [concat [get_ports {scan_in[16] scan_in[17]}] \
  [get_ports -filter "direction == input" {s_axi_* m_axis_log_*}]]
set control_outputs [concat [get_ports {scan_out[16] scan_out[17]}] \
  [get_ports -filter "direction == output" {s_axi_* m_axis_log_*}]]
set_input_delay  {*}$control_outside -max 3000 $control_inputs
set_input_delay  {*}$control_outside -min 0    $control_inputs
set_output_delay {*}$control_outside -max 3000 $control_outputs
set_output_delay {*}$control_outside -min 0    $control_outputs
