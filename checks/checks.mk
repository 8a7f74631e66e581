# ===========================================================================
# checks.mk  Own checks of timing, cells and B0 databases
# ===========================================================================

CHECK_SLICE_DIR ?= $(slice_DIR)
CHECK_TOP_DIR   ?= $(top_DIR)
CHECK_DIR       ?= $(BUILD_DIR)/checks

CHECK_MODES   := func shift

# Revision B0 is checked with its own constraints: CHECK_REVISION=_b0,
# with the B0 folders in CHECK_SLICE_DIR, CHECK_TOP_DIR and CHECK_DIR.
CHECK_REVISION ?=
CHECK_CORNERS := SS FF

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
CHECK_SLICE_NETLIST  ?= $(CHECK_SLICE_DIR)/final.v
CHECK_SLICE_DATABASE ?= $(CHECK_SLICE_DIR)/final.def
CHECK_TOP_NETLIST    ?= $(CHECK_TOP_DIR)/final.v
CHECK_TOP_DATABASE   ?= $(CHECK_TOP_DIR)/final.def

# The parasitics are those that sign-off extracted for each corner, so
# the checks run after sign-off of both levels (CHECK_SLICE_CONFIG and
# CHECK_TOP_CONFIG name its configurations). The flow's own extraction
# reads the layout differently: on the top's first SRAM-branch net it
# gave 71.1 ps at the far clock pin where sign-off's gave 87.7
# (make-signoff-2), and on the B0 top's worst path flat setup read
# -0.0 ps with it and +4.3 ps with sign-off's (flat-signoff-spef-1).
CHECK_SLICE_CONFIG ?= slice
CHECK_TOP_CONFIG   ?= top
check_spef = $(SIGNOFF_DIR)/$(1)/parasitics/$(2).spef
check_spefs = CHECK_SLICE_SPEF=$(call check_spef,$(CHECK_SLICE_CONFIG),$(1)) \
  CHECK_TOP_SPEF=$(call check_spef,$(CHECK_TOP_CONFIG),$(1))

# The top's DEF holds the slices as blocks, read from their abstract.
CHECK_SLICE_LEF ?= $(slice_VIEWS)/misty_slice.lef

# B0's top holds SLVT twins too: CHECK_TWIN_VT=SL reads their views.
CHECK_TWIN_VT   ?=
CHECK_TWIN_LEFS := $(foreach vt,$(CHECK_TWIN_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

CHECK_MACROS    := $(sort $(slice_MACROS) $(top_MACROS))
CHECK_LEF_FILES  = $(TECH_LEF) $(SC_LEF) $(CHECK_TWIN_LEFS) $(foreach macro,$(CHECK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
check_libs       = $(call corner_libs,$(1)) $(call flavour_libs,$(CHECK_TWIN_VT),$(1)) \
  $(foreach macro,$(CHECK_MACROS),$(LIB_DIR)/$(macro).lib)

CHECK_TARGETS := check-flat check-skew check-cells check-b0 check-scan

$(CHECK_TARGETS): export CHECK_LEFS = $(CHECK_LEF_FILES)
$(CHECK_TARGETS): export CHECK_SLICE_NETLIST  := $(CHECK_SLICE_NETLIST)
$(CHECK_TARGETS): export CHECK_SLICE_DATABASE := $(CHECK_SLICE_DATABASE)
$(CHECK_TARGETS): export CHECK_TOP_NETLIST    := $(CHECK_TOP_NETLIST)

# One session of a check. Its log is kept and its result lines shown, and
# a failure is noted so that the remaining sessions still run.
check_session = $(1) $(LAYOUT) $(ROOT)/checks/$(strip $(2)) > $(CHECK_DIR)/$(strip $(3)).log 2>&1 \
  || status=1; grep -E '^(PASS|FAIL) |^Error' $(CHECK_DIR)/$(strip $(3)).log || true;

# ---------------------------------------------------------------------------
# Flat timing, a session for each mode and corner
# ---------------------------------------------------------------------------
CHECK_HOLD_LISTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
  $(CHECK_DIR)/hold_$(mode)_$(corner).txt))

.PHONY: check-flat
check-flat:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
	  $(call check_session,env CHECK_MODE=$(mode) CHECK_CORNER=$(corner) \
	    CHECK_LIBS="$(call check_libs,$(corner))" $(call check_spefs,$(corner)) \
	    CHECK_SDC=$(ROOT)/constraints/misty_top_$(mode)$(CHECK_REVISION).sdc \
	    CHECK_HOLD_LIST=$(CHECK_DIR)/hold_$(mode)_$(corner).txt, \
	    flat_timing.tcl,flat_$(mode)_$(corner)))) \
	exit $$status

# ---------------------------------------------------------------------------
# Clock skew and transition: the slice alone, then flat
# ---------------------------------------------------------------------------
.PHONY: check-skew
check-skew:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
	  $(call check_session,env CHECK_SCOPE=slice CHECK_CORNER=$(corner) \
	    CHECK_LIBS="$(call check_libs,$(corner))" $(call check_spefs,$(corner)) \
	    CHECK_SDC=$(ROOT)/constraints/misty_slice_func$(CHECK_REVISION).sdc, \
	    clock_skew.tcl,skew_slice_$(corner))) \
	$(foreach corner,$(CHECK_CORNERS), \
	  $(call check_session,env CHECK_SCOPE=flat CHECK_MODE=func CHECK_CORNER=$(corner) \
	    CHECK_LIBS="$(call check_libs,$(corner))" $(call check_spefs,$(corner)) \
	    CHECK_SDC=$(ROOT)/constraints/misty_top_func$(CHECK_REVISION).sdc, \
	    clock_skew.tcl,skew_flat_$(corner))) \
	exit $$status

# ---------------------------------------------------------------------------
# Hold buffers, SLVT share and utilization of each level
# ---------------------------------------------------------------------------
.PHONY: check-cells
check-cells:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call check_session,env CHECK_LEVEL=slice CHECK_DATABASE=$(CHECK_SLICE_DATABASE) \
	  CHECK_LIBS="$(call check_libs,SS)",cell_mix.tcl,cells_slice) \
	$(call check_session,env CHECK_LEVEL=top CHECK_DATABASE=$(CHECK_TOP_DATABASE) \
	  CHECK_LEFS="$(CHECK_LEF_FILES) $(CHECK_SLICE_LEF)" \
	  CHECK_LIBS="$(call check_libs,SS)",cell_mix.tcl,cells_top) \
	exit $$status

# ---------------------------------------------------------------------------
# B0 change estimate, from the hold lists of check-flat
# ---------------------------------------------------------------------------
.PHONY: check-b0
check-b0:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call check_session,env CHECK_MODE=func CHECK_CORNER=SS \
	  CHECK_LIBS="$(call check_libs,SS)" $(call check_spefs,SS) \
	  CHECK_SDC=$(ROOT)/constraints/misty_top_func.sdc \
	  CHECK_HOLD_LISTS="$(strip $(CHECK_HOLD_LISTS))",b0_estimate.tcl,b0_estimate) \
	exit $$status

# ---------------------------------------------------------------------------
# Macros and power grid of B0 against its A0 start
# ---------------------------------------------------------------------------
# B0 must keep the SRAMs, the slices and the grid of A0, which the frozen
# check of sign-off does not cover. Only the B0 settings name a start, so
# that the check fails when run without them.
CHECK_SLICE_START ?=
CHECK_TOP_START   ?=
CHECK_SLICE_FINAL ?= $(call final_odb,slice)
CHECK_TOP_FINAL   ?= $(call final_odb,top)

.PHONY: check-keep
check-keep:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call check_session,env CHECK_LEVEL=slice CHECK_START=$(CHECK_SLICE_START) \
	  CHECK_DATABASE=$(CHECK_SLICE_FINAL),b0_keep.tcl,keep_slice) \
	$(call check_session,env CHECK_LEVEL=top CHECK_START=$(CHECK_TOP_START) \
	  CHECK_DATABASE=$(CHECK_TOP_FINAL),b0_keep.tcl,keep_top) \
	exit $$status
