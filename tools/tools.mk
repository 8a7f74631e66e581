# ===========================================================================
# tools.mk  Tool commands and flags of the flow
# ===========================================================================

# Synthesis, by its own script
SYNTHESIS = gatesyn $(ROOT)/tools/synth.tcl

# Floorplan, placement and routing, one stage script a run
LAYOUT    = laypnr -exit -no_splash -threads $(THREADS)

# Versions for the run records
VERSIONS  = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
