# ===========================================================================
# Makefile  Implementation flow of the slice and the top by stage
# ===========================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(ROOT)/build
# The detailed router's path to a clean route depends on its thread
# count, so the count of the recorded runs is the default.
THREADS   ?= 12

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include $(ROOT)/tools/tools.mk

# ---------------------------------------------------------------------------
# Platform
# ---------------------------------------------------------------------------
export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES     := $(THREADS)
export PLACE_SITE    := asap7sc7p5t

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Flops and clock buffers come from the first threshold flavour.
VT_TAGS := L R
FLOP_VT := $(firstword $(VT_TAGS))

export TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF        := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_$(FLOP_VT)
export PORT_BUFFER   := BUFx2_ASAP7_75t_$(FLOP_VT)

# The Liberty files of flavours $(1) at corner $(2)
flavour_libs = $(foreach vt,$(1), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(2)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(2)_nldm_211120.lib.gz)
corner_libs = $(call flavour_libs,$(VT_TAGS),$(1))

# The SLVT twins, which only the B0 top's threshold swaps put in
TWIN_VT  := SL
TWIN_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(TWIN_VT)_1x_220121a.lef
TWIN_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(TWIN_VT)_220121a.gds

export LIB_FILES := $(strip $(call corner_libs,SS))

# Small and weak cells crowd the pins. Scan flops come in later, flops
# with a true output have no scan twin, and other flavours give no flops.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* \
  $(foreach vt,$(filter-out $(FLOP_VT),$(VT_TAGS)),DFF*_ASAP7_75t_$(vt))

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
COMMON_RTL := $(ROOT)/rtl/common/misty_pkg.sv \
  $(filter-out %/misty_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv))

slice_DESIGN      := misty_slice
slice_RTL         ?= $(COMMON_RTL) $(wildcard $(ROOT)/rtl/slice/*.sv)
slice_MACROS      := fakeram_256x128 fakeram_256x64 fakeram7_256x32
slice_UTILIZATION := 63
slice_SCAN_EXCLUDE :=
slice_SYNTH_MARGIN := 0

top_DESIGN        := misty_top
top_RTL           ?= $(COMMON_RTL) $(wildcard $(ROOT)/rtl/top/*.sv)
top_MACROS        := fakeram7_64x256 fakeram_256x64
top_UTILIZATION   := 63
top_SCAN_EXCLUDE  := u_clk_rst.u_*_sync.stages* u_clk_rst.u_*_gate.stages*

# Setup margin in ps, for synthesis alone. Placement of the top loses up to
# about 100 ps against the synthesis estimate on the long paths along the
# arms, so the top is synthesized with that much in hand.
top_SYNTH_MARGIN  := 100

LEVELS := slice top

# ---------------------------------------------------------------------------
# Stage settings
# ---------------------------------------------------------------------------
# Floorplan
export CORE_MARGIN   := 1.08

# Placement density of each level, with whitespace spread for the repair
# after placement and for the hold and transition ECO. At the top, repair,
# the tree and hold buffers took the bins at the centre of the crossing
# from 0.62 to 0.88, and detailed routing there ended with 1,216
# violations in make-signoff-3 (the router: "more nets than tracks").
slice_PLACE_DENSITY := 0.62
top_PLACE_DENSITY   := 0.45

# Spare cells: groups of about 1% of each level's cell area, denser over
# the control and sequencing units, the register file and the shot
# interface (specification section 12)
export SPARE_SHARE       := 1.0
export SPARE_VT          := $(FLOP_VT)
export SPARE_PIN_CHANNEL := 10
export SPARE_PREFIX      := spare_
slice_SPARE_DENSE_UNITS  := u_ctrl.*
top_SPARE_DENSE_UNITS    := u_shot_ctrl.* u_grid_ctrl.* u_axi_regs.* u_shot_if.*
SPARE_SETTINGS := SRAM_MASTERS SPARE_SHARE SPARE_VT SPARE_PIN_CHANNEL SPARE_PREFIX SPARE_DENSE_UNITS

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage runs again only when the content of its inputs or settings has
# changed: its stamp file is rewritten only then. Paths are written from
# the checkout and build folders, so that a stamp does not depend on where
# they stand.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	   $(foreach name,$(1),echo '$(name)=$($(name))';) } \
	  | sed 's|$(ROOT)/||g; s|$(BUILD_DIR)/||g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each run is logged, with its time and peak memory.
define run
	@mkdir -p $(@D)/logs
	@echo "[$(notdir $@)] $(1)"
	@/usr/bin/time -f '$(notdir $@) %e s %M kB' -a -o $(@D)/logs/resources.txt \
	  $(1) > $(@D)/logs/$(notdir $@).log 2>&1 \
	  || { tail -20 $(@D)/logs/$(notdir $@).log; exit 1; }
	@touch $@
endef

LAYOUT_SETTINGS := DESIGN_NAME SDC_FILE LIB_FILES ADDITIONAL_LIBS ADDITIONAL_LEFS \
  SC_LEF TECH_LEF TAP_CELL_NAME PORT_BUFFER DONT_USE_CELLS PLACE_SITE SCAN_EXCLUDE \
  MAX_ROUTING_LAYER

FORCE:
.PHONY: FORCE

# A stage that fails after writing its database must not pass for done.
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------
# A level's own stage script, where there is one, stands in for the shared one.
stage_script = $(firstword $(wildcard $(ROOT)/flow/$(1)_$(2).tcl) $(ROOT)/flow/$(2).tcl)

define level

$(1)_DIR := $(BUILD_DIR)/$(1)

$$($(1)_DIR)/%: export DESIGN_NAME      = $$($(1)_DESIGN)
$$($(1)_DIR)/%: export VERILOG_FILES    = $$($(1)_RTL)
$$($(1)_DIR)/%: export SDC_FILE         = $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc
$$($(1)_DIR)/%: export ADDITIONAL_LIBS  = $$(foreach m,$$($(1)_MACROS),$(LIB_DIR)/$$(m).lib)
$$($(1)_DIR)/%: export ADDITIONAL_LEFS  = $$(foreach m,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(m).lef)
$$($(1)_DIR)/%: export FAST_ADDITIONAL_LIBS = $$(foreach m,$$($(1)_MACROS),$(LIB_DIR)/$$(m).lib)
$$($(1)_DIR)/%: export CORE_UTILIZATION = $$($(1)_UTILIZATION)
$$($(1)_DIR)/%: export SCAN_EXCLUDE     = $$($(1)_SCAN_EXCLUDE)
$$($(1)_DIR)/%: export SYNTH_MARGIN     = $$($(1)_SYNTH_MARGIN)
$$($(1)_DIR)/%: export PLACE_DENSITY    = $$($(1)_PLACE_DENSITY)
$$($(1)_DIR)/%: export RESULTS_DIR      = $$($(1)_DIR)
$$($(1)_DIR)/%: export REPORTS_DIR      = $$($(1)_DIR)/reports
$$($(1)_DIR)/%: export SPARE_DENSE_UNITS = $$($(1)_SPARE_DENSE_UNITS)
$$($(1)_DIR)/%: export SRAM_MASTERS      = $$($(1)_MACROS)

# Synthesis
$$($(1)_DIR)/1_synth.stamp: $$($(1)_RTL) $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc \
    $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk FORCE
	$$(call stamp,DESIGN_NAME LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS SYNTH_MARGIN)
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	$$(call run,$$(SYNTHESIS))

# Floorplan, SRAMs, taps and pins
$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/1_synth.v \
    $(ROOT)/flow/$$($(1)_DESIGN)_floorplan.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS) CORE_UTILIZATION CORE_MARGIN)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/$$($(1)_DESIGN)_floorplan.tcl)

# Power grid
$$($(1)_DIR)/3_power_grid.stamp: $$($(1)_DIR)/2_floorplan.odb $$(call stage_script,$$($(1)_DESIGN),power_grid) $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS))
$$($(1)_DIR)/3_power_grid.odb: $$($(1)_DIR)/3_power_grid.stamp
	$$(call run,$$(LAYOUT) $$(call stage_script,$$($(1)_DESIGN),power_grid))

# Scan flops
$$($(1)_DIR)/4_scan_swap.stamp: $$($(1)_DIR)/3_power_grid.odb $(ROOT)/flow/scan_swap.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS))
$$($(1)_DIR)/4_scan_swap.odb: $$($(1)_DIR)/4_scan_swap.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/scan_swap.tcl)

# Global placement
$$($(1)_DIR)/5_global_place.stamp: $$($(1)_DIR)/4_scan_swap.odb $(ROOT)/flow/global_place.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS) PLACE_DENSITY)
$$($(1)_DIR)/5_global_place.odb: $$($(1)_DIR)/5_global_place.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/global_place.tcl)

# Scan chains
$$($(1)_DIR)/6_scan_stitch.stamp: $$($(1)_DIR)/5_global_place.odb $$(call stage_script,$$($(1)_DESIGN),scan_stitch) $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS))
$$($(1)_DIR)/6_scan_stitch.odb: $$($(1)_DIR)/6_scan_stitch.stamp
	$$(call run,$$(LAYOUT) $$(call stage_script,$$($(1)_DESIGN),scan_stitch))

# Spare cell groups
$$($(1)_DIR)/6_spare_cells.stamp: $$($(1)_DIR)/6_scan_stitch.odb $(ROOT)/flow/spare_cells.tcl FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS) $$(SPARE_SETTINGS))
$$($(1)_DIR)/6_spare_cells.odb: $$($(1)_DIR)/6_spare_cells.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/spare_cells.tcl)
$$($(1)_DIR)/spare_groups.csv: $$($(1)_DIR)/6_spare_cells.odb ;

# Repair and detailed placement
$$($(1)_DIR)/7_place.stamp: $$($(1)_DIR)/6_spare_cells.odb $(ROOT)/flow/place.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(LAYOUT_SETTINGS) PLACE_DENSITY)
$$($(1)_DIR)/7_place.odb: $$($(1)_DIR)/7_place.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/place.tcl)
$$($(1)_DIR)/7_place.v $$($(1)_DIR)/7_place.def: $$($(1)_DIR)/7_place.odb ;

# Pictures of the placed and the routed level, cut to eight colours to
# keep them small
$$($(1)_DIR)/7_place.png: $$($(1)_DIR)/7_place.odb $(ROOT)/flow/picture.tcl
	$$(call run,env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=7_place openroad -no_splash -exit $(ROOT)/flow/picture.tcl)
	magick $$@ -colors 8 $$@
$(ROOT)/runs/$$($(1)_DESIGN)_place.png: $$($(1)_DIR)/7_place.png
	cp $$< $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-clean
$(1)-synth:     $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/3_power_grid.odb
$(1)-place:     $$($(1)_DIR)/7_place.odb $(ROOT)/runs/$$($(1)_DESIGN)_place.png
$(1)-clean:
	rm -rf $$($(1)_DIR)

endef

$(foreach name,$(LEVELS),$(eval $(call level,$(name))))

# A level whose routed database still misses a limit gets the ECO stage,
# two routed slew rounds, threshold swaps and the clock gate round, and
# its final database is then the clock gate round's. Defined ahead of the
# first rule that names it, since prerequisites are expanded as they are
# read.
slice_ECO := 0
top_ECO   := 1
final_odb = $(if $(filter 1,$($(1)_ECO)),$($(1)_DIR)/15_clock.odb,$($(1)_DIR)/10_detail_route.odb)

# ---------------------------------------------------------------------------
# Slice views for the top
# ---------------------------------------------------------------------------
# The top takes the routed slice as a macro: its abstract, and a timing
# view of each corner written in a session of its own.
slice_VIEWS := $(slice_DIR)/views

$(slice_VIEWS)/%: export VIEW_DIR      = $(slice_VIEWS)
$(slice_VIEWS)/%: export VIEW_DATABASE = $(call final_odb,slice)

$(slice_VIEWS)/misty_slice.lef: $(call final_odb,slice) $(ROOT)/flow/slice_views.tcl
	$(call run,$(LAYOUT) $(ROOT)/flow/slice_views.tcl)
$(slice_VIEWS)/misty_slice_%.lib: $(call final_odb,slice) $(ROOT)/flow/slice_views.tcl
	$(call run,env VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*)" $(LAYOUT) $(ROOT)/flow/slice_views.tcl)

top_VIEWS := $(slice_VIEWS)/misty_slice.lef $(foreach corner,SS TT FF,$(slice_VIEWS)/misty_slice_$(corner).lib)

$(top_DIR)/%: export ADDITIONAL_LIBS += $(slice_VIEWS)/misty_slice_SS.lib
$(top_DIR)/%: export FAST_ADDITIONAL_LIBS += $(slice_VIEWS)/misty_slice_FF.lib
$(top_DIR)/%: export ADDITIONAL_LEFS += $(slice_VIEWS)/misty_slice.lef
$(top_DIR)/1_synth.stamp $(top_DIR)/2_floorplan.stamp: $(top_VIEWS)

.PHONY: slice-views
slice-views: $(top_VIEWS)

# ---------------------------------------------------------------------------
# Clock tree, routing and GDS
# ---------------------------------------------------------------------------
# Hold is repaired at the fast corner too from the clock tree on. Tree
# buffers and fillers come in the flavours of the placed cells.
export FAST_LIB_FILES := $(strip $(call corner_libs,FF))
export CTS_BUF_LIST   := $(foreach size,4 8 12,BUFx$(size)_ASAP7_75t_$(FLOP_VT))
export FILL_CELLS     := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Hold margin in ps. B0 raises the hold uncertainty by 4 ps, and flat
# timing across the levels reads hold inside the slice up to 6 ps worse
# than the slice alone, so an endpoint repaired to 16 ps still meets B0
# by 6 ps in flat timing.
export HOLD_SLACK_MARGIN := 16

# Data transition limit of the functional constraints, and the margin
# under it to which the routed slew round repairs, ps. The round's own
# extraction read up to 11 ps more than sign-off's on the top's worst pins
# (178 against 167 ps, top-slack-1).
SLEW_LIMIT    := 120
B0_SLEW_LIMIT := 90
SLEW_MARGIN   := 15
# Clock transition limit of both revisions, ps
CLOCK_SLEW_LIMIT := 80
# B0's first round at 75 ps strengthened 504 drivers, and its route ended
# with 97 violations (top-b0-1). After the threshold swaps only a few nets
# are left, so B0's swaps and its round repair to 85 ps: the worst nets,
# horizontal through the crossing with up to twice their box in wire, read
# up to 3.6 ps more in the flow than in sign-off (93.2 against 89.6 ps,
# top-b0-signoff-3).
B0_SLEW_MARGIN := 5

# Setup slack that A0's swaps aim for, and the hold slack under which a
# swap is taken back, ps. The settings go on the stage's command, so that
# they reach no stage before it.
A0_SETUP_MARGIN     := 10
A0_SWAP_HOLD_MARGIN := 5
A0_SWAP_SETTINGS := ECO_SLEW_LIMIT=$(SLEW_LIMIT) ECO_SLEW_MARGIN=$(SLEW_MARGIN) \
  ECO_HOLD_MARGIN=$(A0_SWAP_HOLD_MARGIN) ECO_SETUP_MARGIN=$(A0_SETUP_MARGIN) \
  VT_TWIN=$(FLOP_VT) VT_TWIN_LEF= VT_TWIN_LIBS= VT_TWIN_FAST_LIBS=
a0_swaps = env $(A0_SWAP_SETTINGS)

CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

slice_MAX_ROUTING_LAYER := M6
top_MAX_ROUTING_LAYER   := M7

# Spacing of the buffers on the top's register tree wires, um, as on its
# SRAM branch. The slice's tree needs none.
slice_CTS_BUF_DISTANCE :=
top_CTS_BUF_DISTANCE   := 60

# The top streams each slice from the slice's own GDS.
slice_GDS :=
top_GDS   := $(slice_DIR)/final.gds


ROUTE_SETTINGS := $(LAYOUT_SETTINGS) FAST_LIB_FILES FAST_ADDITIONAL_LIBS CTS_BUF_LIST FILL_CELLS HOLD_SLACK_MARGIN \
  MAX_ROUTING_LAYER SRAM_MASTERS CTS_BUF_DISTANCE

define route_stages

$$($(1)_DIR)/%: export MAX_ROUTING_LAYER = $$($(1)_MAX_ROUTING_LAYER)
$$($(1)_DIR)/%: export CTS_BUF_DISTANCE  = $$($(1)_CTS_BUF_DISTANCE)

# Clock tree and repair
$$($(1)_DIR)/8_clock_tree.stamp: $$($(1)_DIR)/7_place.odb $(ROOT)/flow/clock_tree.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(ROUTE_SETTINGS))
$$($(1)_DIR)/8_clock_tree.odb: $$($(1)_DIR)/8_clock_tree.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/clock_tree.tcl)

# Global route
$$($(1)_DIR)/9_global_route.stamp: $$($(1)_DIR)/8_clock_tree.odb $(ROOT)/flow/global_route.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(ROUTE_SETTINGS))
$$($(1)_DIR)/9_global_route.odb: $$($(1)_DIR)/9_global_route.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/global_route.tcl)

# Detailed route, fill and the final DEF, netlist and SPEF
$$($(1)_DIR)/10_detail_route.stamp: $$($(1)_DIR)/9_global_route.odb $(ROOT)/flow/detail_route.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(ROUTE_SETTINGS))
$$($(1)_DIR)/10_detail_route.odb: $$($(1)_DIR)/10_detail_route.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/detail_route.tcl)

# Repair of the last violations on the routed database, where the level
# has it. Hold is repaired only where it fails: with the flow's 16 ps the
# top's ECO added 2,412 hold buffers and its route did not close.
$$($(1)_DIR)/11_eco.%: export ECO_START       = $$($(1)_DIR)/10_detail_route.odb
$$($(1)_DIR)/11_eco.%: export ECO_NAME        = 11_eco
$$($(1)_DIR)/11_eco.%: export ECO_HOLD_MARGIN = 0
$$($(1)_DIR)/11_eco.%: export ECO_MODE        = repair
$$($(1)_DIR)/11_eco.stamp: $$($(1)_DIR)/10_detail_route.odb $(ROOT)/flow/eco.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(ROUTE_SETTINGS) ECO_HOLD_MARGIN ECO_MODE)
$$($(1)_DIR)/11_eco.odb: $$($(1)_DIR)/11_eco.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/eco.tcl)

# The routed slew rounds: the ECO's new wires at the top's crossing can
# run far around their pins (90 um of wire for a 17 um box), which the
# resizer, judging by the global route, does not see. Each round reads the
# routed transitions and strengthens those drivers; its own rip-up can
# leave a few new ones, so a second round follows (run top-slack-2 read
# 3 pins at 123 ps after the first).
$$($(1)_DIR)/12_slew.%: export ECO_START = $$($(1)_DIR)/11_eco.odb
$$($(1)_DIR)/12_slew.%: export ECO_NAME  = 12_slew
$$($(1)_DIR)/13_slew.%: export ECO_START = $$($(1)_DIR)/12_slew.odb
$$($(1)_DIR)/13_slew.%: export ECO_NAME  = 13_slew
$$($(1)_DIR)/12_slew.% $$($(1)_DIR)/13_slew.%: export ECO_HOLD_MARGIN = 0
$$($(1)_DIR)/12_slew.% $$($(1)_DIR)/13_slew.%: export ECO_MODE        = slew
$$($(1)_DIR)/12_slew.% $$($(1)_DIR)/13_slew.%: export ECO_SLEW_LIMIT  = $(SLEW_LIMIT)
$$($(1)_DIR)/12_slew.% $$($(1)_DIR)/13_slew.%: export ECO_SLEW_MARGIN = $(SLEW_MARGIN)
$$($(1)_DIR)/12_slew.stamp: $$($(1)_DIR)/11_eco.odb
$$($(1)_DIR)/13_slew.stamp: $$($(1)_DIR)/12_slew.odb
$$($(1)_DIR)/1%_slew.stamp: $(ROOT)/flow/eco.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(ROUTE_SETTINGS) ECO_HOLD_MARGIN ECO_MODE ECO_SLEW_LIMIT ECO_SLEW_MARGIN)
$$($(1)_DIR)/1%_slew.odb: $$($(1)_DIR)/1%_slew.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/eco.tcl)

# The final DEF, netlist and SPEF: the detailed route writes them, and
# a level with the ECO takes those of its last ECO stage, checked on each
# call since the route writes over them when it runs again.
ifeq ($$($(1)_ECO),1)
$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef: $$(call final_odb,$(1)) FORCE
	cmp -s $$(basename $$<)$$(suffix $$@) $$@ || cp $$(basename $$<)$$(suffix $$@) $$@
else
$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef: $$(call final_odb,$(1)) ;
endif

# GDS
$$($(1)_DIR)/final.gds: $$(call final_odb,$(1)) $$($(1)_DIR)/final.def $(ROOT)/flow/stream_gds.py $$($(1)_GDS)
	$$(call run,klayout -zz \
	  -rd def_file=$$(@D)/final.def \
	  -rd gds_file=$$@ \
	  -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS)" \
	  -rd cell_gds_files="$(CELL_GDS) $$($(1)_GDS)" \
	  -rd black_boxes="$$($(1)_MACROS)" \
	  -r $(ROOT)/flow/stream_gds.py)

$$($(1)_DIR)/final.png: $$(call final_odb,$(1)) $(ROOT)/flow/picture.tcl
	$$(call run,env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final openroad -no_splash -exit $(ROOT)/flow/picture.tcl)
	magick $$@ -colors 8 $$@
$(ROOT)/runs/$$($(1)_DESIGN)_route.png: $$($(1)_DIR)/final.png
	cp $$< $$@

# Threshold swaps within A0's flavours (RVT to LVT) for the paths that
# the routed rounds leave under the setup margin. They change no wire:
# the top's last round read -3.2 ps at SS on a register path through two
# hold buffers of the clock tree stage (run top-a0-1).
$$($(1)_DIR)/14_vt.%: export ECO_START = $$($(1)_DIR)/13_slew.odb
$$($(1)_DIR)/14_vt.%: export ECO_NAME  = 14_vt
$$($(1)_DIR)/14_vt.stamp: $$($(1)_DIR)/13_slew.odb $(ROOT)/flow/vt_swap.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(ROUTE_SETTINGS) A0_SWAP_SETTINGS)
$$($(1)_DIR)/14_vt.odb: $$($(1)_DIR)/14_vt.stamp
	$$(call run,$$(a0_swaps) $$(LAYOUT) $(ROOT)/flow/vt_swap.tcl)

# The clock gate round, last: it only adds clock buffers behind a gate
# whose loads miss the clock limit, and repairs no hold, so that the
# rounds before it keep their results (see flow/eco.tcl).
$$($(1)_DIR)/15_clock.%: export ECO_START            = $$($(1)_DIR)/14_vt.odb
$$($(1)_DIR)/15_clock.%: export ECO_NAME             = 15_clock
$$($(1)_DIR)/15_clock.%: export ECO_HOLD_MARGIN      = 0
$$($(1)_DIR)/15_clock.%: export ECO_MODE             = clock
$$($(1)_DIR)/15_clock.%: export ECO_SLEW_MARGIN      = $(SLEW_MARGIN)
$$($(1)_DIR)/15_clock.%: export ECO_CLOCK_SLEW_LIMIT = $(CLOCK_SLEW_LIMIT)
$$($(1)_DIR)/15_clock.stamp: $$($(1)_DIR)/14_vt.odb $(ROOT)/flow/eco.tcl $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc FORCE
	$$(call stamp,$$(ROUTE_SETTINGS) ECO_HOLD_MARGIN ECO_MODE ECO_SLEW_MARGIN ECO_CLOCK_SLEW_LIMIT)
$$($(1)_DIR)/15_clock.odb: $$($(1)_DIR)/15_clock.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/eco.tcl)

.PHONY: $(1)-route $(1)-gds
$(1)-route: $$(call final_odb,$(1)) $$(foreach ext,def v spef,$$($(1)_DIR)/final.$$(ext))
$(1)-gds:   $$($(1)_DIR)/final.gds

endef

$(foreach name,$(LEVELS),$(eval $(call route_stages,$(name))))

# ---------------------------------------------------------------------------
# Revision B0
# ---------------------------------------------------------------------------
# B0 is the ECO of flow/eco.tcl on each level's final A0 database, against
# the B0 constraints: hold uncertainty 10 ps and data transitions 90 ps.
# It changes no function, macro, grid, pin or cell of the clock tree, and
# its change count stands in its report. The top's B0 is timed with the
# B0 slice's views.

# Hold margins of B0's repair, ps. Flat timing reads hold inside the slice
# up to 6 ps worse than the slice alone, so the slice repairs with 8 ps in
# hand. The top's own paths are timed with the slices' view of each corner,
# and the flow read the B0 top's hold 1.0 ps above sign-off (top-b0-3,
# top-b0-signoff-3); with 8 ps its ECO added 705 hold buffers and its route
# ended with 33 shorts at the crossing (top-b0-4), so the top repairs with
# 4 ps in hand.
slice_B0_HOLD_MARGIN := 8
top_B0_HOLD_MARGIN   := 4

# The slice's B0 is its ECO. At the top the ECO's new wires run around
# the crossing, and its routed slew rounds ended with 97 and 19 router
# violations there (top-b0-1, top-b0-2). So the top goes on with
# threshold swaps, which change no wire (2_vt: the drivers of the nets
# over 90 ps and the cells of paths under the setup margin take their
# SLVT twin), one routed slew round for the few nets that swaps cannot
# mend (3_slew), and swaps again for what that round leaves (4_vt).
slice_B0_LAST := 1_eco
top_B0_LAST   := 4_vt
b0_final_odb = $($(1)_b0_DIR)/$($(1)_B0_LAST).odb

# Setup slack that the swaps aim for, ps: the router's own timing of the
# top read the flat worst path at -0.3 ps where sign-off's, with the
# slices' views, read +7.0 (own-b0-1, top-b0-signoff-2).
B0_SETUP_MARGIN := 10

define b0_stages

$(1)_b0_DIR := $(BUILD_DIR)/$(1)_b0

$$($(1)_b0_DIR)/%: export DESIGN_NAME       = $$($(1)_DESIGN)
$$($(1)_b0_DIR)/%: export SDC_FILE          = $(ROOT)/constraints/$$($(1)_DESIGN)_func_b0.sdc
$$($(1)_b0_DIR)/%: export ADDITIONAL_LIBS   = $$(foreach m,$$($(1)_MACROS),$(LIB_DIR)/$$(m).lib)
$$($(1)_b0_DIR)/%: export ADDITIONAL_LEFS   = $$(foreach m,$$($(1)_MACROS),$(PLATFORM_DIR)/lef/$$(m).lef)
$$($(1)_b0_DIR)/%: export FAST_ADDITIONAL_LIBS = $$(foreach m,$$($(1)_MACROS),$(LIB_DIR)/$$(m).lib)
$$($(1)_b0_DIR)/%: export RESULTS_DIR       = $$($(1)_b0_DIR)
$$($(1)_b0_DIR)/%: export REPORTS_DIR       = $$($(1)_b0_DIR)/reports
$$($(1)_b0_DIR)/%: export MAX_ROUTING_LAYER = $$($(1)_MAX_ROUTING_LAYER)
$$($(1)_b0_DIR)/%: export SRAM_MASTERS      = $$($(1)_MACROS)
$$($(1)_b0_DIR)/%: export ECO_START         = $$(call final_odb,$(1))
$$($(1)_b0_DIR)/%: export ECO_NAME          = 1_eco
$$($(1)_b0_DIR)/%: export ECO_HOLD_MARGIN   = $$($(1)_B0_HOLD_MARGIN)
$$($(1)_b0_DIR)/%: export ECO_SLEW_LIMIT    = $(B0_SLEW_LIMIT)
$$($(1)_b0_DIR)/%: export ECO_SLEW_MARGIN   = $(B0_SLEW_MARGIN)

$$($(1)_b0_DIR)/1_eco.%: export ECO_MODE = repair
$$($(1)_b0_DIR)/1_eco.stamp: $$(call final_odb,$(1)) $(ROOT)/flow/eco.tcl \
    $(ROOT)/constraints/$$($(1)_DESIGN)_func.sdc $(ROOT)/constraints/$$($(1)_DESIGN)_func_b0.sdc FORCE
	$$(call stamp,$$(ROUTE_SETTINGS) ECO_HOLD_MARGIN ECO_MODE)
$$($(1)_b0_DIR)/1_eco.odb: $$($(1)_b0_DIR)/1_eco.stamp
	$$(call run,$$(LAYOUT) $(ROOT)/flow/eco.tcl)

# The final DEF, netlist and SPEF are those of the last B0 stage.
$$($(1)_b0_DIR)/final.def $$($(1)_b0_DIR)/final.v $$($(1)_b0_DIR)/final.spef: $$(call b0_final_odb,$(1)) FORCE
	cmp -s $$(basename $$<)$$(suffix $$@) $$@ || cp $$(basename $$<)$$(suffix $$@) $$@

$$($(1)_b0_DIR)/final.gds: $$(call b0_final_odb,$(1)) $$($(1)_b0_DIR)/final.def $(ROOT)/flow/stream_gds.py $$($(1)_b0_GDS)
	$$(call run,klayout -zz \
	  -rd def_file=$$(@D)/final.def \
	  -rd gds_file=$$@ \
	  -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$$(TECH_LEF) $$(SC_LEF) $$($(1)_b0_TWIN_LEF) $$(ADDITIONAL_LEFS)" \
	  -rd cell_gds_files="$(CELL_GDS) $$($(1)_b0_TWIN_GDS) $$($(1)_b0_GDS)" \
	  -rd black_boxes="$$($(1)_MACROS)" \
	  -r $(ROOT)/flow/stream_gds.py)

.PHONY: $(1)-b0 $(1)-b0-gds
$(1)-b0:     $$(call b0_final_odb,$(1)) $$(foreach ext,def v spef,$$($(1)_b0_DIR)/final.$$(ext))
$(1)-b0-gds: $$($(1)_b0_DIR)/final.gds

endef

slice_b0_GDS :=
top_b0_GDS   := $(BUILD_DIR)/slice_b0/final.gds
top_b0_TWIN_LEF := $(TWIN_LEF)
top_b0_TWIN_GDS := $(TWIN_GDS)

$(foreach name,$(LEVELS),$(eval $(call b0_stages,$(name))))

# B0 slice views, one corner a session, for the B0 top. The views take
# the functional constraints of A0, whose port budgets B0 keeps, with the
# data transition limit of B0.
slice_b0_VIEWS := $(slice_b0_DIR)/views

$(slice_b0_VIEWS)/%: export VIEW_DIR      = $(slice_b0_VIEWS)
$(slice_b0_VIEWS)/%: export VIEW_DATABASE = $(slice_b0_DIR)/1_eco.odb
$(slice_b0_VIEWS)/%: export SDC_FILE      = $(ROOT)/constraints/misty_slice_func.sdc
$(slice_b0_VIEWS)/%: export VIEW_MAX_TRANSITION = $(B0_SLEW_LIMIT)

$(slice_b0_VIEWS)/misty_slice.lef: $(slice_b0_DIR)/1_eco.odb $(ROOT)/flow/slice_views.tcl
	$(call run,$(LAYOUT) $(ROOT)/flow/slice_views.tcl)
$(slice_b0_VIEWS)/misty_slice_%.lib: $(slice_b0_DIR)/1_eco.odb $(ROOT)/flow/slice_views.tcl
	$(call run,env VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$*)" $(LAYOUT) $(ROOT)/flow/slice_views.tcl)

top_b0_VIEWS := $(slice_b0_VIEWS)/misty_slice.lef $(foreach corner,SS TT FF,$(slice_b0_VIEWS)/misty_slice_$(corner).lib)

$(top_b0_DIR)/%: export ADDITIONAL_LIBS += $(slice_b0_VIEWS)/misty_slice_SS.lib
$(top_b0_DIR)/%: export FAST_ADDITIONAL_LIBS += $(slice_b0_VIEWS)/misty_slice_FF.lib
$(top_b0_DIR)/%: export ADDITIONAL_LEFS += $(slice_b0_VIEWS)/misty_slice.lef
$(top_b0_DIR)/1_eco.stamp $(top_b0_DIR)/2_vt.stamp $(top_b0_DIR)/3_slew.stamp $(top_b0_DIR)/4_vt.stamp: $(top_b0_VIEWS)

# The top's stages after its ECO read the SLVT twins too, and fill beside
# them with their own fillers. These settings go to the stage's command
# alone: as target variables they would pass down to the stages before.
TOP_B0_LIB_FILES      := $(strip $(LIB_FILES) $(call flavour_libs,$(TWIN_VT),SS))
TOP_B0_FAST_LIB_FILES := $(strip $(FAST_LIB_FILES) $(call flavour_libs,$(TWIN_VT),FF))
TOP_B0_FILL_CELLS     := $(FILL_CELLS) FILLER_ASAP7_75t_$(TWIN_VT) FILLERxp5_ASAP7_75t_$(TWIN_VT)
TOP_B0_TWIN_LIBS      := $(strip $(call flavour_libs,$(TWIN_VT),SS))
TOP_B0_TWIN_FAST_LIBS := $(strip $(call flavour_libs,$(TWIN_VT),FF))
top_b0_late = env LIB_FILES="$(TOP_B0_LIB_FILES)" FAST_LIB_FILES="$(TOP_B0_FAST_LIB_FILES)" \
  FILL_CELLS="$(TOP_B0_FILL_CELLS)" VT_TWIN=$(TWIN_VT) VT_TWIN_LEF=$(TWIN_LEF) \
  VT_TWIN_LIBS="$(TOP_B0_TWIN_LIBS)" VT_TWIN_FAST_LIBS="$(TOP_B0_TWIN_FAST_LIBS)" \
  ECO_SETUP_MARGIN=$(B0_SETUP_MARGIN)

TOP_B0_SETTINGS := $(ROUTE_SETTINGS) ECO_HOLD_MARGIN ECO_SLEW_LIMIT ECO_SLEW_MARGIN \
  TOP_B0_LIB_FILES TOP_B0_FAST_LIB_FILES TOP_B0_FILL_CELLS TWIN_VT TWIN_LEF \
  TOP_B0_TWIN_LIBS TOP_B0_TWIN_FAST_LIBS B0_SETUP_MARGIN
TOP_B0_SDC := $(ROOT)/constraints/misty_top_func.sdc $(ROOT)/constraints/misty_top_func_b0.sdc

# Threshold swaps on the ECO's database
$(top_b0_DIR)/2_vt.%: export ECO_START = $(top_b0_DIR)/1_eco.odb
$(top_b0_DIR)/2_vt.%: export ECO_NAME  = 2_vt
$(top_b0_DIR)/2_vt.stamp: $(top_b0_DIR)/1_eco.odb $(ROOT)/flow/vt_swap.tcl $(TOP_B0_SDC) FORCE
	$(call stamp,$(TOP_B0_SETTINGS))
$(top_b0_DIR)/2_vt.odb: $(top_b0_DIR)/2_vt.stamp
	$(call run,$(top_b0_late) $(LAYOUT) $(ROOT)/flow/vt_swap.tcl)

# The routed slew round for the nets over 90 ps whose drivers are SLVT
$(top_b0_DIR)/3_slew.%: export ECO_START = $(top_b0_DIR)/2_vt.odb
$(top_b0_DIR)/3_slew.%: export ECO_NAME  = 3_slew
$(top_b0_DIR)/3_slew.%: export ECO_MODE  = slew
$(top_b0_DIR)/3_slew.stamp: $(top_b0_DIR)/2_vt.odb $(ROOT)/flow/eco.tcl $(TOP_B0_SDC) FORCE
	$(call stamp,$(TOP_B0_SETTINGS) ECO_MODE)
$(top_b0_DIR)/3_slew.odb: $(top_b0_DIR)/3_slew.stamp
	$(call run,$(top_b0_late) $(LAYOUT) $(ROOT)/flow/eco.tcl)

# Threshold swaps for what the round leaves
$(top_b0_DIR)/4_vt.%: export ECO_START = $(top_b0_DIR)/3_slew.odb
$(top_b0_DIR)/4_vt.%: export ECO_NAME  = 4_vt
$(top_b0_DIR)/4_vt.stamp: $(top_b0_DIR)/3_slew.odb $(ROOT)/flow/vt_swap.tcl $(TOP_B0_SDC) FORCE
	$(call stamp,$(TOP_B0_SETTINGS))
$(top_b0_DIR)/4_vt.odb: $(top_b0_DIR)/4_vt.stamp
	$(call run,$(top_b0_late) $(LAYOUT) $(ROOT)/flow/vt_swap.tcl)

.PHONY: slice-b0-views b0
slice-b0-views: $(top_b0_VIEWS)
b0: slice-b0 slice-b0-gds slice-b0-views top-b0 top-b0-gds

.PHONY: versions
versions:
	@$(VERSIONS)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
SIGNOFF_DIR := $(BUILD_DIR)/signoff

# Model, generated tables and testbench cases
.PHONY: model-check
model-check:
	python3 $(ROOT)/model/test_model.py
	python3 $(ROOT)/model/tables.py --check
	python3 $(ROOT)/tests/make_cases.py --check

# Testbench, coverage and mutants at each level
function-%: FORCE
	cd $(ROOT) && signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/$*_function

# Constraints and taps on each placed level
early-%: $(BUILD_DIR)/%/7_place.odb FORCE
	cd $(ROOT) && signoff run signoff/$*.toml --early $(BUILD_DIR)/$*/7_place.def --out $(SIGNOFF_DIR)/$*_early

# Floorplan and scan targets of each placed level
floorplan-%: $(BUILD_DIR)/%/7_place.odb FORCE
	CHECK_LEVEL=$* CHECK_DATABASE=$< SCAN_EXCLUDE="$($*_SCAN_EXCLUDE)" \
	  MAX_ROUTING_LAYER=$($*_MAX_ROUTING_LAYER) \
	  $(LAYOUT) $(ROOT)/flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/$*/floorplan_check.log

# Routed levels against their pending lists: router DRC and slack, from
# the logs of the last routing stage and of the final one
routed_logs = $(addprefix $(BUILD_DIR)/$(1)/logs/,$(addsuffix .odb.log, \
  $(if $(filter 1,$($(1)_ECO)),15_clock,10_detail_route)))

routed-%: FORCE
	$(MAKE) $*-route
	CHECK_LEVEL=$* CHECK_DATABASE=$(call final_odb,$*) \
	  CHECK_LOG="$(call routed_logs,$*)" \
	  CHECK_PENDING=$(ROOT)/signoff/pending \
	  $(LAYOUT) $(ROOT)/checks/routed_result.tcl 2>&1 | tee $(BUILD_DIR)/$*/routed_check.log

# Continuous integration, through detailed routing at both levels
.PHONY: ci
ci: model-check function-slice function-top slice-place floorplan-slice early-slice \
    top-place floorplan-top early-top slice-route top-route routed-slice routed-top
	$(MAKE) EQUIV_STAGE=final equiv-slice equiv-top

# The top's bump feed points, written by its power grid stage, stand
# committed beside its sign-off configuration.
$(ROOT)/signoff/top_bumps.toml: $(top_DIR)/3_power_grid.odb
	cp $(top_DIR)/bump_sources.toml $@

# Sign-off of both levels in both revisions, rebuilt to GDS, then the own
# checks. Each top runs after its slice, whose run it reads. Every part
# runs, and the target fails at the end if any part failed.
B0_CHECK_SETTINGS := CHECK_REVISION=_b0 CHECK_DIR=$(BUILD_DIR)/checks_b0 \
  CHECK_SLICE_DIR=$(BUILD_DIR)/slice_b0 CHECK_TOP_DIR=$(BUILD_DIR)/top_b0 \
  CHECK_SLICE_LEF=$(slice_b0_VIEWS)/misty_slice.lef CHECK_TWIN_VT=$(TWIN_VT) \
  CHECK_SLICE_CONFIG=slice_b0 CHECK_TOP_CONFIG=top_b0 \
  CHECK_SLICE_START=$(call final_odb,slice) CHECK_SLICE_FINAL=$(call b0_final_odb,slice) \
  CHECK_TOP_START=$(call final_odb,top) CHECK_TOP_FINAL=$(call b0_final_odb,top)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: slice-route slice-gds slice-views top-route top-gds $(ROOT)/signoff/top_bumps.toml b0
	status=0; \
	$(foreach config,slice top slice_b0 top_b0, \
	  cd $(ROOT) && signoff run signoff/$(config).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(config) || status=1;) \
	$(MAKE) -k check-flat check-skew check-cells check-b0 check-scan xcheck || status=1; \
	$(MAKE) -k check-flat check-skew check-cells check-scan check-keep $(B0_CHECK_SETTINGS) || status=1; \
	exit $$status

# Own checks of what sign-off does not measure
include $(ROOT)/checks/checks.mk
include $(ROOT)/tools/scan_shift.mk
include $(ROOT)/tools/xcheck.mk
include $(ROOT)/tools/equiv.mk
include $(ROOT)/handoff.mk
