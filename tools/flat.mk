# FLAT TIMING
# One layout tool session for each mode and corner, on the top with the four
# partitions' netlists and parasitics.

FLAT_DIR := build/flat
FLAT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
FLAT_CAP_slow := 1.12
FLAT_CAP_fast := 0.88
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

# $(call flat_session,MODE,CORNER)
flat_session = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR) \
  FLAT_LIBS="$(VIEW_LIBS_$(2))" FLAT_LEFS="$(FLAT_LEFS)" FLAT_CAP_SCALE=$(FLAT_CAP_$(2)) \
  TOP_NETLIST=build/flow/cdm_top/results/ihp-sg13g2/cdm_top/base/6_final.v \
  TOP_SPEF=build/flow/cdm_top/results/ihp-sg13g2/cdm_top/base/6_final.spef \
  RX_NETLIST=build/flow/cdm_rx/views/cdm_rx.v RX_SPEF=build/flow/cdm_rx/views/cdm_rx.spef \
  $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1

# Every session runs, and the target fails afterwards if any of them missed.
.PHONY: flat-timing
flat-timing: build/flow/cdm_rx/stamps/views.done build/flow/cdm_top/stamps/gds.done
	@mkdir -p $(FLAT_DIR)
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "flat timing $(mode) $(corner)"; rm -f $(FLAT_DIR)/$(mode)_$(corner).rpt; \
	  $(call flat_session,$(mode),$(corner)) || status=1; \
	  grep -h '^MISS\|^flat timing $(mode)' $(FLAT_DIR)/$(mode)_$(corner).rpt || tail -n 5 $(FLAT_DIR)/$(mode)_$(corner).log;)) \
	mkdir -p build/flow/cdm_top/views/flat; cp $(FLAT_DIR)/*.rpt build/flow/cdm_top/views/flat/; \
	exit $$status
