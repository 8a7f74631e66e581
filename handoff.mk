# ===========================================================================
# handoff.mk  Hand-off views of both levels in both revisions
# ===========================================================================

HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# Scan is timed at the slow and the fast corner alone.
HANDOFF_SHIFT_CORNERS := SS FF

# The platform's extraction rules hold a single process corner, so the
# SPEF of every extraction corner is the level's own extraction with those
# rules, and the three files are the same. Maximum RC goes with SS,
# typical with TT and minimum RC with FF.
HANDOFF_EXTRACTION := rcmax typical rcmin

# ---------------------------------------------------------------------------
# Sources of each revision
# ---------------------------------------------------------------------------
HANDOFF_REVISIONS := A0 B0

A0_slice_DIR      := $(slice_DIR)
A0_top_DIR        := $(top_DIR)
A0_slice_SIGNOFF  := slice
A0_top_SIGNOFF    := top
A0_TOP_DATABASE   := $(call final_odb,top)
A0_SLICE_DATABASE := $(call final_odb,slice)
A0_SLICE_VIEWS    := $(slice_VIEWS)
A0_TWIN_VT        :=

B0_slice_DIR      := $(slice_b0_DIR)
B0_top_DIR        := $(top_b0_DIR)
B0_slice_SIGNOFF  := slice_b0
B0_top_SIGNOFF    := top_b0
B0_TOP_DATABASE   := $(call b0_final_odb,top)
B0_SLICE_DATABASE := $(call b0_final_odb,slice)
B0_SLICE_VIEWS    := $(slice_b0_VIEWS)
B0_TWIN_VT        := $(TWIN_VT)

# The SDC file that sign-off configuration $(1) reads in mode $(2), and
# the files that SDC files $(1) source from beside them
signoff_sdc = $(shell sed -n '/^name *= *"$(2)"/{n;s/^sdc *= *\[\(.*\)\]/\1/p;}' \
  $(ROOT)/signoff/$(1).toml | tr -d '",')
sourced_sdc = $(shell sed -n 's/^source \[file join \[file dirname \[info script\]\] \([^]]*\)\]/\1/p' $(1))

# The names of the SDC files of mode $(2) in sign-off configuration $(1),
# and of all its modes
mode_sdc    = $(notdir $(call signoff_sdc,$(1),$(2)) \
  $(call sourced_sdc,$(addprefix $(ROOT)/,$(call signoff_sdc,$(1),$(2)))))
handoff_sdc = $(sort $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(1),$(mode))))

# The model constraints of mode $(2) in sign-off configuration $(1), and
# the files that they read
model_sdc       = $(HANDOFF_SDC_DIR)/$(firstword $(call mode_sdc,$(1),$(2)))
model_sdc_files = $(addprefix $(HANDOFF_SDC_DIR)/,$(call mode_sdc,$(1),$(2)))

# Files of the functional mode keep their plain names, and those of other
# modes carry the mode.
mode_suffix = $(if $(filter-out func,$(1)),_$(1))

# Timing model of level $(1) in mode $(2) at corner $(3)
model_lib = $(1)$(call mode_suffix,$(2))_$(3).lib

# Cell and SRAM views of the top in revision $(1) at corner $(2)
top_cell_libs = $(call corner_libs,$(2)) $(call flavour_libs,$($(1)_TWIN_VT),$(2)) \
  $(foreach macro,$(top_MACROS),$(LIB_DIR)/$(macro).lib)

define copy
	@mkdir -p $(@D)
	cp $< $@
endef

# ---------------------------------------------------------------------------
# Constraints of the timing models
# ---------------------------------------------------------------------------
# Sign-off's constraints without the port drivers, which a model would
# count into every arc from a port
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/model_constraints

$(HANDOFF_SDC_DIR)/%.sdc: $(ROOT)/constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# ---------------------------------------------------------------------------
# GDS, netlist, SPEF and SDC of a level
# ---------------------------------------------------------------------------
define handoff_level

$(1)_$(2)_HANDOFF := $(HANDOFF_DIR)/$(1)/$($(2)_DESIGN)
$(1)_$(2)_FILES   := $(addprefix $(HANDOFF_DIR)/$(1)/$($(2)_DESIGN)/, \
  $($(2)_DESIGN).gds $($(2)_DESIGN).lef $($(2)_DESIGN).v \
  $(foreach corner,$(HANDOFF_CORNERS),$($(2)_DESIGN)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(call model_lib,$($(2)_DESIGN),shift,$(corner))) \
  $(foreach corner,$(HANDOFF_EXTRACTION),$($(2)_DESIGN)_$(corner).spef) \
  $(call handoff_sdc,$($(1)_$(2)_SIGNOFF)) $($(2)_DESIGN)_spares.csv)

# The spare groups are placed in A0 and fixed, so B0 lists the same.
$(HANDOFF_DIR)/$(1)/$($(2)_DESIGN)/$($(2)_DESIGN)_spares.csv: $($(2)_DIR)/spare_groups.csv
	$$(copy)

$(HANDOFF_DIR)/$(1)/$($(2)_DESIGN)/$($(2)_DESIGN).gds: $($(1)_$(2)_DIR)/final.gds
	$$(copy)
$(HANDOFF_DIR)/$(1)/$($(2)_DESIGN)/$($(2)_DESIGN).v: $($(1)_$(2)_DIR)/final.v
	$$(copy)
$(HANDOFF_DIR)/$(1)/$($(2)_DESIGN)/$($(2)_DESIGN)_%.spef: $($(1)_$(2)_DIR)/final.spef
	$$(copy)
$(HANDOFF_DIR)/$(1)/$($(2)_DESIGN)/%.sdc: $(ROOT)/constraints/%.sdc
	$$(copy)

endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS), \
  $(eval $(call handoff_level,$(revision),$(level)))))

# ---------------------------------------------------------------------------
# Abstracts and timing models
# ---------------------------------------------------------------------------
# The slice's are the views that the top of the same revision was built
# and signed off with. The top's are written from its final database, one
# corner a session, with the slice's model of that corner. The shift
# models of both levels are written here, the top's with the slice's shift
# model; their rules win over the plain ones by their shorter stem.
define handoff_models

$($(1)_slice_HANDOFF)/misty_slice.lef: $($(1)_SLICE_VIEWS)/misty_slice.lef
	$$(copy)
$($(1)_slice_HANDOFF)/misty_slice_%.lib: $($(1)_SLICE_VIEWS)/misty_slice_%.lib
	$$(copy)

$($(1)_slice_HANDOFF)/misty_slice_shift_%.lib: $($(1)_SLICE_DATABASE) \
    $(call model_sdc_files,$($(1)_slice_SIGNOFF),shift) $(ROOT)/flow/handoff_views.tcl
	$$(call run,env DESIGN_NAME=misty_slice VIEW_DIR=$$(@D) VIEW_DATABASE=$($(1)_SLICE_DATABASE) \
	  VIEW_MODE=shift VIEW_CORNER=$$* VIEW_SDC=$(call model_sdc,$($(1)_slice_SIGNOFF),shift) \
	  VIEW_LIBS="$$(call corner_libs,$$*) $(foreach macro,$(slice_MACROS),$(LIB_DIR)/$(macro).lib)" \
	  $$(LAYOUT) $(ROOT)/flow/handoff_views.tcl)

$($(1)_top_HANDOFF)/%: export DESIGN_NAME   = misty_top
$($(1)_top_HANDOFF)/%: export VIEW_DIR      = $($(1)_top_HANDOFF)
$($(1)_top_HANDOFF)/%: export VIEW_DATABASE = $($(1)_TOP_DATABASE)
$($(1)_top_HANDOFF)/%: export VIEW_SDC      = $(call model_sdc,$($(1)_top_SIGNOFF),func)

$($(1)_top_HANDOFF)/misty_top.lef: $($(1)_TOP_DATABASE) $(ROOT)/flow/handoff_views.tcl
	$$(call run,$$(LAYOUT) $(ROOT)/flow/handoff_views.tcl)
$($(1)_top_HANDOFF)/misty_top_%.lib: $($(1)_TOP_DATABASE) $($(1)_SLICE_VIEWS)/misty_slice_%.lib \
    $(call model_sdc_files,$($(1)_top_SIGNOFF),func) $(ROOT)/flow/handoff_views.tcl
	$$(call run,env VIEW_CORNER=$$* \
	  VIEW_LIBS="$$(call top_cell_libs,$(1),$$*) $($(1)_SLICE_VIEWS)/misty_slice_$$*.lib" \
	  $$(LAYOUT) $(ROOT)/flow/handoff_views.tcl)
$($(1)_top_HANDOFF)/misty_top_shift_%.lib: $($(1)_TOP_DATABASE) $($(1)_slice_HANDOFF)/misty_slice_shift_%.lib \
    $(call model_sdc_files,$($(1)_top_SIGNOFF),shift) $(ROOT)/flow/handoff_views.tcl
	$$(call run,env VIEW_MODE=shift VIEW_CORNER=$$* VIEW_SDC=$(call model_sdc,$($(1)_top_SIGNOFF),shift) \
	  VIEW_LIBS="$$(call top_cell_libs,$(1),$$*) $($(1)_slice_HANDOFF)/misty_slice_shift_$$*.lib" \
	  $$(LAYOUT) $(ROOT)/flow/handoff_views.tcl)

endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_models,$(revision))))

HANDOFF_FILES := $(foreach revision,$(HANDOFF_REVISIONS), \
  $($(revision)_slice_FILES) $($(revision)_top_FILES))

# ---------------------------------------------------------------------------
# Check of the top's views
# ---------------------------------------------------------------------------
# The top's abstract, SS model of mode $(2), netlist and maximum RC SPEF
# of revision $(1), with model $(3) taken as the SS one, against its DEF
# and its constraints of that mode
view_check = env CHECK_REVISION=$(1) CHECK_MODE=$(2) \
  CHECK_VIEW_LEF=$($(1)_top_HANDOFF)/misty_top.lef \
  CHECK_VIEW_LIB=$(strip $(3)) \
  CHECK_VIEW_NETLIST=$($(1)_top_HANDOFF)/misty_top.v \
  CHECK_VIEW_SPEF=$($(1)_top_HANDOFF)/misty_top_rcmax.spef \
  CHECK_TOP_DEF=$($(1)_top_DIR)/final.def \
  CHECK_SDC=$(call model_sdc,$($(1)_top_SIGNOFF),$(2)) \
  CHECK_LIBS="$(call top_cell_libs,$(1),SS) $($(1)_slice_HANDOFF)/$(call model_lib,misty_slice,$(2),SS)" \
  CHECK_MAX_ROUTING_LAYER=$(top_MAX_ROUTING_LAYER)

view_check_inputs = $($(1)_top_FILES) $($(1)_top_DIR)/final.def \
  $(foreach mode,$(HANDOFF_MODES),$($(1)_slice_HANDOFF)/$(call model_lib,misty_slice,$(mode),SS))

handoff check-views check-views-wrong: CHECK_DIR = $(HANDOFF_DIR)/checks

# One session for each revision and mode
define view_checks
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES), \
	  $(call check_session,$(call view_check,$(revision),$(mode), \
	    $($(revision)_top_HANDOFF)/$(call model_lib,misty_top,$(mode),SS)), \
	    top_views.tcl,views_$(revision)$(call mode_suffix,$(mode))))) \
	exit $$status
endef

.PHONY: check-views
check-views: $(foreach revision,$(HANDOFF_REVISIONS),$(call view_check_inputs,$(revision)))
	$(view_checks)

# The FF model given as the SS one must fail the timing comparisons and
# nothing else, in each mode.
VIEW_TIMING_FAIL := ^FAIL +(shift )?(setup|hold|output)

wrong_view_check = status=0; \
	$(call check_session,$(call view_check,A0,$(1),$(A0_top_HANDOFF)/$(call model_lib,misty_top,$(1),FF)), \
	  top_views.tcl,views_A0$(call mode_suffix,$(1))_wrong) \
	log=$(CHECK_DIR)/views_A0$(call mode_suffix,$(1))_wrong.log; \
	if [ $$status -eq 1 ] && grep -qE '$(VIEW_TIMING_FAIL)' $$log \
	    && ! grep -E '^FAIL|^Error' $$log | grep -qvE '$(VIEW_TIMING_FAIL)'; then \
	  echo "The check rejects the FF $(1) model given as SS, on timing alone."; \
	else \
	  echo "The check does not reject the FF $(1) model given as SS on timing alone."; \
	  exit 1; \
	fi;

.PHONY: check-views-wrong
check-views-wrong: $(call view_check_inputs,A0)
	@mkdir -p $(CHECK_DIR)
	@$(foreach mode,$(HANDOFF_MODES),$(call wrong_view_check,$(mode)))

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
# Every view of both revisions, then the check of the top's
.PHONY: handoff
handoff: $(HANDOFF_FILES)
	$(view_checks)
