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

# $(call flat_session,MODE,CORNER,OUT,TOP_RESULTS)
flat_session = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  FLAT_LIBS="$(VIEW_LIBS_$(2))" FLAT_LEFS="$(FLAT_LEFS)" FLAT_CAP_SCALE=$(FLAT_CAP_$(2)) \
  TOP_NETLIST=$(4)/6_final.v TOP_SPEF=$(4)/6_final.spef \
  RX_NETLIST=build/flow/cdm_rx/views/cdm_rx.v RX_SPEF=build/flow/cdm_rx/views/cdm_rx.spef \
  $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# Every session runs, and the target fails afterwards if any of them missed.
# $(call flat_timing,OUT,TOP_RESULTS,VIEW_DIR)
define flat_timing
	@mkdir -p $(1)
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "flat timing $(mode) $(corner)"; rm -f $(1)/$(mode)_$(corner).rpt; \
	  $(call flat_session,$(mode),$(corner),$(1),$(2)) || status=1; \
	  grep -h '^MISS\|^flat timing $(mode)' $(1)/$(mode)_$(corner).rpt || tail -n 5 $(1)/$(mode)_$(corner).log;)) \
	mkdir -p $(3)/flat; cp $(1)/*.rpt $(3)/flat/; \
	exit $$status
endef

.PHONY: flat-timing
flat-timing: build/flow/cdm_rx/stamps/views.done build/flow/cdm_top/stamps/gds.done
	$(call flat_timing,$(FLAT_DIR),build/flow/cdm_top/results/ihp-sg13g2/cdm_top/base,build/flow/cdm_top/views)
