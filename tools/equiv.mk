# ===========================================================================
# equiv.mk  Last netlist of each level against its RTL
# ===========================================================================

# Last netlist of the flow
EQUIV_STAGE ?= 7_place
EQUIV_WALL  ?= 1200

slice_EQUIV_CLOCKS     := clk
top_EQUIV_CLOCKS       := clk ctrl_clk

# The top holds the slices as hardened blocks.
slice_EQUIV_TIED_PINS  :=
top_EQUIV_TIED_PINS    := misty_slice/scan_in

# ---------------------------------------------------------------------------
# Equivalence of one level
# ---------------------------------------------------------------------------
# eqcheck runs in the level folder with its inputs in equiv/, one folder
# below, because it refuses inputs in its own folder. It also refuses a
# path through a symbolic link, so every path it reads is a real one.
define equiv_level

$(1)_EQUIV         := $(BUILD_DIR)/$(1)/equiv
$(1)_EQUIV_NETLIST ?= $(BUILD_DIR)/$(1)/$(EQUIV_STAGE).v

# Reference from the RTL
$$($(1)_EQUIV)/ref.stamp: $$($(1)_RTL) $(ROOT)/tools/equiv.mk FORCE
	$$(call stamp,DESIGN_NAME VERILOG_FILES LIB_FILES ADDITIONAL_LIBS)
$$($(1)_EQUIV)/ref.v: $$($(1)_EQUIV)/ref.stamp
	$$(call run,gatesyn ref --top $$(DESIGN_NAME) --threads $(THREADS) \
	  $$(foreach lib,$$(LIB_FILES) $$(ADDITIONAL_LIBS),--lib $$(lib)) \
	  --remove-port scan_out --findings $$(@D)/ref.findings -o $$@ $$(VERILOG_FILES))

# Netlist copy without the scan outputs
$$($(1)_EQUIV)/net.stamp: $$($(1)_EQUIV_NETLIST) $(ROOT)/tools/equiv_netlist.tcl FORCE
	$$(call stamp,DESIGN_NAME $(1)_EQUIV_TIED_PINS)
$$($(1)_EQUIV)/net.v: $$($(1)_EQUIV)/net.stamp
	$$(call run,env EQUIV_NETLIST=$$($(1)_EQUIV_NETLIST) EQUIV_COPY=$$@ EQUIV_TOP=$$(DESIGN_NAME) \
	  EQUIV_REMOVED_PORTS=scan_out EQUIV_TIED_PINS="$$($(1)_EQUIV_TIED_PINS)" \
	  tclsh $(ROOT)/tools/equiv_netlist.tcl)

# Job
$$($(1)_EQUIV)/job.stamp: $(ROOT)/tools/equiv_job.tcl $(ROOT)/tools/equiv.mk FORCE
	$$(call stamp,DESIGN_NAME $(1)_EQUIV_CLOCKS LIB_FILES ADDITIONAL_LIBS THREADS EQUIV_WALL)
$$($(1)_EQUIV)/job.yaml: $$($(1)_EQUIV)/job.stamp
	$$(call run,env -C $$(realpath $(BUILD_DIR)/$(1)) \
	  EQUIV_FOLDER=equiv EQUIV_TOP=$$(DESIGN_NAME) EQUIV_CLOCKS="$$($(1)_EQUIV_CLOCKS)" \
	  EQUIV_LIBS="$$(realpath $$(LIB_FILES) $$(ADDITIONAL_LIBS))" EQUIV_HINTS=1_synth_stages \
	  EQUIV_THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) tclsh $(ROOT)/tools/equiv_job.tcl)

# Proof. A search that runs out of its budget ends as 2, no answer, and
# fails here like a difference.
$$($(1)_EQUIV)/equivalent: $$($(1)_EQUIV)/ref.v $$($(1)_EQUIV)/net.v $$($(1)_EQUIV)/job.yaml
	@rm -f $$@
	$$(call run,env -C $$(realpath $(BUILD_DIR)/$(1)) eqcheck --config equiv/job.yaml)
	@grep -h 'Verdict' $$(@D)/logs/equivalent.log > $$@ || { rm -f $$@; exit 1; }

.PHONY: equiv-$(1)
equiv-$(1): $$($(1)_EQUIV)/equivalent
	@cat $$<

endef

$(foreach name,$(LEVELS),$(eval $(call equiv_level,$(name))))
