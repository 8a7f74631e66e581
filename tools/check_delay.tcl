# ===========================================================================
# check_delay.tcl  Delay models of the own timing checks (laypnr)
# ===========================================================================
# Sourced by the own timing checks through CHECK_DELAY_SETTINGS
# (tools.mk). Each model is a name and the commands that set laypnr's
# timer to it, and every check times with each model in turn.
#
# default  laypnr's own delay calculation, which times the inputs of a
#          gate that one net drives as switching together and adds a
#          delay for it (set_joint_inputs 1). The flow's stages time so.
# liberty  the Liberty tables alone, each input timed by itself, as
#          sign-off's timing does (set_joint_inputs 0).
set delay_models {
  default {set_joint_inputs 1}
  liberty {set_joint_inputs 0}
}
