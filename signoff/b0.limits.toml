# ===========================================================================
# b0.limits.toml  Limits of revision B0 at both levels
# ===========================================================================
# The hold uncertainty rises from 6 to 10 ps in B0 (specification section
# 10). Included ahead of a level's A0 limits, these entries bind first.
# The data transition limit falls from 120 to 90 ps; the A0 limits already
# state max_slew_ns, so the 90 ps stand in the B0 constraints, which the
# electrical check holds the layout to.

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.010, 0.022]
