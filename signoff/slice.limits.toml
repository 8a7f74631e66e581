# Misty-BFE slice partition, revision A0: the specification's limits
kind = "block"
kit = "asap7"
cells = 150000                      # twice the 75,000-cell estimate

[limits]
ir_drop_pct = 1.0                   # the slice's share of the 3% per rail

[timing]
max_slew_ns = 0.120                 # data nets in A0; clock nets 80 ps in the SDC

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeram7_256x32 = 1.5

[[goal]]
figure = "die_area_um2"             # outline at the 63% start utilization, 114.318 x 182.52 um
max = 20866
