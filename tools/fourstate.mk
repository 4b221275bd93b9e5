# FOUR-STATE RESET CHECK
# fourstate-LEVEL-rtl and fourstate-LEVEL-netlist run the level's own bench in
# four states, on the RTL and on the flow's last netlist with the kit's cell
# models. A run passes only on exit 0 with FOURSTATE PASS as its last line.

FOURSTATE_LEVELS := cdm_rx cdm_top
FOURSTATE_DIR := build/fourstate
FOURSTATE_THREADS ?= 4

FOURSTATE_BENCH_cdm_rx := fourstate_rx
FOURSTATE_BENCH_cdm_top := fourstate_top

FOURSTATE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_MODELS = -DFUNCTIONAL \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The top's netlist holds the partition as a cell, so its netlist comes too.
FOURSTATE_NETLISTS_cdm_rx = $(call last_netlist,cdm_rx)
FOURSTATE_NETLISTS_cdm_top = $(call last_netlist,cdm_rx) $(call last_netlist,cdm_top)

# $(call fourstate_run,LEVEL,KIND,SOURCES)
define fourstate_run
	@mkdir -p $(FOURSTATE_DIR)
	@log=$(FOURSTATE_DIR)/$(1)-$(2).log; \
	echo "sources: $(3)" > $$log; \
	poppy sim --threads $(FOURSTATE_THREADS) --cache $(FOURSTATE_DIR)/cache --timescale 1ns/1ps \
	  $(if $(filter netlist,$(2)),-nospecify) --top $(FOURSTATE_BENCH_$(1)) $(FOURSTATE_MODELS) \
	  $(3) tb/fourstate/$(FOURSTATE_BENCH_$(1)).sv >> $$log 2>&1; \
	status=$$?; \
	grep -m 10 '^ERROR' $$log; \
	if [ $$status = 0 ] && ! grep -q '^ERROR' $$log && [ "$$(tail -n 1 $$log)" = "FOURSTATE PASS" ]; then \
	  echo "PASS fourstate $(1) $(2)"; \
	else \
	  echo "FAIL fourstate $(1) $(2) ($$log)"; exit 1; \
	fi
endef

.PHONY: fourstate $(foreach level,$(FOURSTATE_LEVELS),fourstate-$(level) fourstate-$(level)-rtl fourstate-$(level)-netlist)
fourstate: $(foreach level,$(FOURSTATE_LEVELS),fourstate-$(level))

$(foreach level,$(FOURSTATE_LEVELS),$(eval fourstate-$(level): fourstate-$(level)-rtl fourstate-$(level)-netlist))

$(foreach level,$(FOURSTATE_LEVELS),fourstate-$(level)-rtl): fourstate-%-rtl:
	$(call fourstate_run,$*,rtl,$(RTL_$*))

$(foreach level,$(FOURSTATE_LEVELS),fourstate-$(level)-netlist): fourstate-%-netlist: build/flow/%/stamps/synth.done
	$(call fourstate_run,$*,netlist,$(FOURSTATE_NETLISTS_$*))
