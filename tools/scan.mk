# SCAN SHIFT SIMULATION
# scan-LEVEL traces the chains of the level's routed netlist, then shifts a
# pattern through every chain with the simulator and compares the length that
# it measures with the traced one. Both steps must pass.

SCAN_DIR := build/scan
SCAN_THREADS ?= 4

SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS = -DFUNCTIONAL \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Chains are stitched in the layout, so only the routed netlists carry them.
SCAN_RX_NETLIST := build/flow/cdm_rx/results/ihp-sg13g2/cdm_rx/base/6_final.v
SCAN_TOP_NETLIST := build/flow/cdm_top/results/ihp-sg13g2/cdm_top/base/6_final.v
SCAN_PARTITION_NETLIST := build/flow/cdm_rx/views/cdm_rx.v


SCAN_NETLISTS_cdm_rx := $(SCAN_RX_NETLIST)
SCAN_NETLISTS_cdm_top := $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST)
SCAN_TRACE_cdm_rx := --top cdm_rx
SCAN_TRACE_cdm_top := --top cdm_top --partition cdm_rx --clocks 16=hclk
SCAN_BENCH_cdm_rx := scan_rx
SCAN_BENCH_cdm_top := scan_top

# $(call scan_run,LEVEL)
define scan_run
	@mkdir -p $(SCAN_DIR)/$(1)
	@python3 tb/scan/scan_chains.py $(SCAN_TRACE_$(1)) --hex $(SCAN_DIR)/$(1)/chains.hex \
	  $(SCAN_NETLISTS_$(1)) > $(SCAN_DIR)/$(1)/chains.txt 2>&1; \
	status=$$?; \
	cat $(SCAN_DIR)/$(1)/chains.txt; \
	if [ $$status != 0 ] || [ "$$(tail -n 1 $(SCAN_DIR)/$(1)/chains.txt)" != "CHAINS PASS" ]; then \
	  echo "FAIL scan $(1) chain trace ($(SCAN_DIR)/$(1)/chains.txt)"; exit 1; \
	fi
	@log=$(SCAN_DIR)/$(1)/sim.log; \
	start=$$(date +%s.%N); \
	poppy sim --threads $(SCAN_THREADS) --cache $(SCAN_DIR)/cache --timescale 1ns/1ps -nospecify \
	  --top $(SCAN_BENCH_$(1)) $(SCAN_MODELS) $(SCAN_NETLISTS_$(1)) tb/scan/scan_shift.sv \
	  tb/scan/$(SCAN_BENCH_$(1)).sv +chains=$(SCAN_DIR)/$(1)/chains.hex > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^(ERROR|chain [0-9]+: first bad)' $$log | head -n 20; \
	if [ $$status = 0 ] && ! grep -q '^ERROR' $$log && [ "$$(tail -n 1 $$log)" = "SCAN PASS" ]; then \
	  echo "PASS scan $(1) $${seconds} s"; \
	else \
	  echo "FAIL scan $(1) $${seconds} s ($$log)"; exit 1; \
	fi
endef

.PHONY: scan scan-cdm_rx scan-cdm_top
scan: scan-cdm_rx scan-cdm_top

scan-cdm_rx: build/flow/cdm_rx/stamps/gds.done
	$(call scan_run,cdm_rx)

scan-cdm_top: build/flow/cdm_top/stamps/gds.done build/flow/cdm_rx/stamps/views.done
	$(call scan_run,cdm_top)
