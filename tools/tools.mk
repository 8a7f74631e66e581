# ===========================================================================
# tools.mk  Tool commands and flags of the flow
# ===========================================================================

# Synthesis, by its own script
SYNTHESIS = gatesyn $(ROOT)/tools/synth.tcl

# Floorplan, placement and routing, one stage script a run
LAYOUT    = laypnr -exit -no_splash -threads $(THREADS)

# Delay calculation of the own timing checks, sourced by their scripts
export CHECK_DELAY_SETTINGS := $(ROOT)/tools/check_delay.tcl

# Versions for the run records
VERSIONS  = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
