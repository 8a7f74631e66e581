# ===========================================================================
# misty_top_shift_b0.sdc  Top constraints, shift mode, revision B0
# ===========================================================================
# B0 keeps every constraint of A0 and tightens two of them: the hold
# uncertainty rises from 6 to 10 ps, and the transition limit on data nets
# falls from 120 to 90 ps (specification section 10). Between the two
# clocks the 15 ps of port skew still comes on top.
source [file join [file dirname [info script]] misty_top_shift.sdc]

set_clock_uncertainty -hold 10 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold 25 -from [get_clocks clk]      -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 25 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_max_transition 90 [current_design]
