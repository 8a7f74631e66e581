# ===========================================================================
# misty_slice_func.sdc  Slice constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
create_clock -name clk -period 740.741 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  6  [get_clocks clk]
set_max_transition 80 -clock_path [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode holds the scan enable and the clock gates' test enable low.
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
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------------------
# Control interface
# ---------------------------------------------------------------------------
# Each input comes from a top register about one arm width (40 um) away:
# 65 ps from clock to output at SS, 45 ps of wire with one repeater, and
# 40 ps for the top's skew against the slice.
set control_inputs [get_ports {ctl_* rst_n slice_id* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 150 $control_inputs
set_input_delay {*}$outside -min 0   $control_inputs

# ---------------------------------------------------------------------------
# Result interface
# ---------------------------------------------------------------------------
# Each output crosses half the vertical arm (20 um, 30 ps with a repeater)
# into a 38-bit adder (250 ps at SS) and its register (30 ps setup), and
# 90 ps are left for the top's skew against the slice.
set result_outputs [get_ports {sum_* sts_* scan_out*}]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0   $result_outputs
