# Misty-BFE top level, revision A0: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                       # twice the 30,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail

[timing]
max_slew_ns = 0.120                 # data nets in A0; clock nets 80 ps in the SDC

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.4814815               # 675 MHz, the core clock divided by two

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.7407407               # 1.35 GHz
uncertainty_ns = [0.006, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # 100 MHz scan shift
uncertainty_ns = [0.006, 0.022]

[[timing.port]]
name = ["shot_*", "cmd_*"]          # west edge, on clk
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["s_axi_*", "m_axis_log_*"]  # north edge, on ctrl_clk
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram_256x64 = 2.5

[[goal]]
figure = "bench_decision_cycles"    # FIGURE decision_cycles, the workload's longest outcome-to-command time
max = 300

[[goal]]
figure = "die_area_um2"             # four slices around the cross of top logic, 287.496 x 402.84 um
max = 115816
