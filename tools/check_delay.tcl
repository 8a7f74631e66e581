# ===========================================================================
# check_delay.tcl  Delay calculation of the own timing checks (laypnr)
# ===========================================================================
# Sourced by checks/read_flat.tcl and checks/clock_skew.tcl through
# CHECK_DELAY_SETTINGS (tools.mk).
#
# laypnr's timer times the inputs of a gate that one net drives as
# switching together (set_joint_inputs 1, its default) and adds a delay
# for it that the cell library's Liberty tables do not hold. Sign-off's
# timing takes the Liberty delays alone. The own checks read sign-off's
# parasitics and stand beside its figures, so they time the same way
# (design review K12). The flow's stages keep the default.
set_joint_inputs 0
