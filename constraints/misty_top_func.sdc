# ===========================================================================
# misty_top_func.sdc  Top constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks clk and ctrl_clk
# ---------------------------------------------------------------------------
# ctrl_clk is clk divided by two outside the block and rises with every
# second clk edge.
create_clock -name clk      -period 740.741  [get_ports clk]
create_clock -name ctrl_clk -period 1481.481 -waveform {0 740.741} [get_ports ctrl_clk]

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
# Functional mode holds the scan enable and the test mode low, so the reset
# synchronizers are in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Resets
# ---------------------------------------------------------------------------
# Both resets are asserted asynchronously. Each reaches its synchronizer's
# first stage and the gates on its domain's valid and ready outputs, and
# is bounded to one period of its own clock, with no hold check.
set_max_delay 740.741  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1481.481 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# ---------------------------------------------------------------------------
# West edge: shot interface on clk
# ---------------------------------------------------------------------------
set west_inputs  [get_ports {shot_valid shot_outcome cmd_ready}]
set west_outputs [get_ports {shot_ready cmd_valid cmd_delay* cmd_index*}]
set_input_delay  {*}$core_outside -max 480 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 480 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# ---------------------------------------------------------------------------
# North edge: AXI4-Lite and shot log stream on ctrl_clk
# ---------------------------------------------------------------------------
# 45% of the ctrl_clk period lies outside.
set north_inputs  [get_ports -filter "direction == input"  {s_axi_* m_axis_log_*}]
set north_outputs [get_ports -filter "direction == output" {s_axi_* m_axis_log_*}]
set_input_delay  {*}$control_outside -max 666.667 $north_inputs
set_input_delay  {*}$control_outside -min 0       $north_inputs
set_output_delay {*}$control_outside -max 666.667 $north_outputs
set_output_delay {*}$control_outside -min 0       $north_outputs

# ---------------------------------------------------------------------------
# North edge: test ports
# ---------------------------------------------------------------------------
# Chains 0 to 15 shift on clk and chains 16 and 17 on ctrl_clk. In this
# mode they carry no data. The test mode gets half a period outside.
set_input_delay {*}$core_outside -max 370 [get_ports test_mode]
set_input_delay {*}$core_outside -min 0   [get_ports test_mode]

set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# The scan inputs and outputs of chains 0 to 15 carry data only while
# shifting, so here they keep the bound of the shift mode: 3 ns outside
# the 10 ns shift period, 7 ns inside. Chains that start or end in a
# southern slice cross the whole die to the north pins, which half a core
# period cannot hold.
set_input_delay  {*}$core_outside -max 0 $core_test_inputs
set_input_delay  {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 0 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_max_delay 7000 -from $core_test_inputs
set_max_delay 7000 -to   $core_test_outputs

# The scan enable is held low in this mode, so no path from it is timed
# at sign-off. The flow frees it, so that repair builds its tree, and
# bounds its paths as the shift mode does.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Chains 16 and 17 of the ctrl_clk flops take the same shift-mode bound.
set control_test_inputs  [get_ports {scan_in[16] scan_in[17]}]
set control_test_outputs [get_ports {scan_out[16] scan_out[17]}]
set_input_delay  {*}$control_outside -max 0 $control_test_inputs
set_input_delay  {*}$control_outside -min 0 $control_test_inputs
set_output_delay {*}$control_outside -max 0 $control_test_outputs
set_output_delay {*}$control_outside -min 0 $control_test_outputs
set_max_delay 7000 -from $control_test_inputs
set_max_delay 7000 -to   $control_test_outputs
