# ===========================================================================
# scan_shift.mk  Scan shift simulation of every chain in poppy
# ===========================================================================

SCAN_DIR   := $(CHECK_DIR)/scan
SCAN_BENCH := $(ROOT)/tests/scan

# The kit's cell models are RVT only. The other flavours are the same
# cells under another suffix, so they get renamed copies here.
SCAN_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(SCAN_DIR)/cells_%.v: $(SCAN_CELL_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

SCAN_CELLS := $(SCAN_CELL_MODELS) $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v

# SRAM models, with the bench's own for the 64x256, which the kit lacks
SCAN_MODELS := $(ROOT)/tb/macros/fakeram7_64x256.v \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/verilog/$(macro).v)

scan_slice_NETLISTS = $(CHECK_SLICE_NETLIST)
scan_top_NETLISTS   = $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)

# Chains traced in the netlist, then shifted in four states from X
define scan_level
	rm -f $(SCAN_DIR)/$(1)_chains.hex; \
	$(call check_session,env CHECK_DESIGN=misty_$(1) CHECK_NETLISTS="$(scan_$(1)_NETLISTS)" \
	  CHECK_LIBS="$(call check_libs,SS)" CHECK_CHAINS_FILE=$(SCAN_DIR)/$(1)_chains.hex, \
	  scan_chains.tcl,scan/$(1)_chains) \
	(cd $(SCAN_DIR) && poppy sim $(scan_$(1)_NETLISTS) \
	  $(foreach file,$(SCAN_CELLS) $(SCAN_MODELS),-v $(file)) \
	  $(SCAN_BENCH)/scan_shift_check.sv $(SCAN_BENCH)/misty_$(1)_scan_tb.sv \
	  --top misty_$(1)_scan_tb --timescale 1ns/1ps -nospecify --seed 1 --threads $(THREADS) \
	  +chains=$(SCAN_DIR)/$(1)_chains.hex) > $(SCAN_DIR)/$(1)_shift.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |^FATAL' $(SCAN_DIR)/$(1)_shift.log || true;
endef

.PHONY: check-scan
check-scan: $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	@status=0; \
	$(call scan_level,slice) \
	$(call scan_level,top) \
	exit $$status
