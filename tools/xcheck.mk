# ===========================================================================
# xcheck.mk  Four-state reset check of the top in poppy
# ===========================================================================

XCHECK_DIR    ?= $(BUILD_DIR)/xcheck
XCHECK_BENCH  := $(ROOT)/tests/xcheck/misty_xcheck_tb.sv

# The slices run from their RTL, inside the top.
XCHECK_RTL    ?= $(ROOT)/rtl/common/misty_pkg.sv \
  $(filter-out %/misty_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv)) \
  $(wildcard $(ROOT)/rtl/slice/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv)

# The kit's SRAM models OR each write into the word. The idle estimator
# writes no SRAM, so they are used as they are. The 64x256 has no kit model.
XCHECK_MODELS := $(ROOT)/tb/macros/fakeram7_64x256.v \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/verilog/$(macro).v)

# Kit cells of the RTL: the clock gate and the reset bypass
XCHECK_CELLS  := $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,\
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	set -o pipefail; cd $(XCHECK_DIR) && \
	  poppy sim $(XCHECK_RTL) $(XCHECK_MODELS) $(addprefix -v ,$(XCHECK_CELLS)) $(XCHECK_BENCH) \
	    --top misty_xcheck_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS) \
	  2>&1 | tee $(XCHECK_DIR)/xcheck.log
