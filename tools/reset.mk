# RESET CROSSINGS
# reset-check lists every hclk register of the top whose data depends on a net
# that the raw core reset asserts asynchronously. It reads the top's RTL as
# generic gates, dumped by synthesis right after bit blasting with the
# partition as a black box, so it needs neither the partition's views nor a
# mapped netlist and runs in seconds.

RESET_DIR := build/reset
RESET_THREADS ?= 4
RESET_OPTIONS := --clock hclk --reset rst_n --macro cdm_rx --macro RM_IHPSG13_1P_512x64_c2_bm_bist \
  --macro RM_IHPSG13_1P_256x32_c2_bm_bist --clock-gate sg13g2_slgcp_1:CLK:GCLK

# $(call reset_netlist,TOP,BLACKBOXES,SOURCES,OUT): OUT.gates.v and OUT.json
define reset_netlist
	@mkdir -p $(RESET_DIR)
	$(SYNTHESIS_TOOL) -e "set_thread_count $(RESET_THREADS)" "read_liberty $(SYNTH_LIBS)" \
	  "set_register_policy keep" "set_keep_registers" $(foreach box,$(2),"read_rtl -blackbox $(box)") \
	  "read_rtl -top $(1) -ignore_assertions $(3)" \
	  "synthesize -effort 0 -dump blast=$(4).gates.v -stop_after blast" \
	  > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
	$(SYNTHESIS_TOOL) json --generic --sv $(addprefix --lib ,$(SYNTH_LIBS)) --top $(1) \
	  --threads $(RESET_THREADS) -o $(4).json $(4).gates.v >> $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

.PHONY: reset-check reset-check-negative
reset-check:
	$(call reset_netlist,cdm_top,cdm_rx,$(filter-out rtl/rx_%,$(RTL_cdm_top)),$(RESET_DIR)/cdm_top)
	$(SYNTHESIS_TOOL) ports --top cdm_rx -o $(RESET_DIR)/cdm_rx_ports.json rtl/cdm_pkg.sv rtl/cdm_rx.sv \
	  >> $(RESET_DIR)/cdm_top.log 2>&1 || { tail -20 $(RESET_DIR)/cdm_top.log; exit 1; }
	python3 scripts/reset_crossings.py $(RESET_DIR)/cdm_top.json --top cdm_top $(RESET_OPTIONS) \
	  --ports $(RESET_DIR)/cdm_rx_ports.json

# The check must fail on the bad input, with exit 1 and its register named
RESET_CASE := tests/cases/reset_crossing
reset-check-negative:
	$(call reset_netlist,reset_crossing,,$(RESET_CASE)/reset_crossing.sv,$(RESET_DIR)/negative)
	@python3 scripts/reset_crossings.py $(RESET_DIR)/negative.json --top reset_crossing $(RESET_OPTIONS) \
	  > $(RESET_DIR)/negative.txt; status=$$?; cat $(RESET_DIR)/negative.txt; \
	  if [ $$status -ne 1 ]; then echo "reset crossing check gave exit $$status on $(RESET_CASE), not 1"; exit 1; fi; \
	  grep -q '^  busy_h  .* from core_ready_h$$' $(RESET_DIR)/negative.txt \
	    || { echo "reset crossing check did not name busy_h on $(RESET_CASE)"; exit 1; }
	@echo "reset crossing check failed on $(RESET_CASE), as it must"
