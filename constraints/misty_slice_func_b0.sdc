# ===========================================================================
# misty_slice_func_b0.sdc  Slice constraints, func mode, revision B0
# ===========================================================================
# B0 keeps every constraint of A0 and tightens two of them: the hold
# uncertainty rises from 6 to 10 ps, and the transition limit on data nets
# falls from 120 to 90 ps (specification section 10).
source [file join [file dirname [info script]] misty_slice_func.sdc]

set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 90 [current_design]
