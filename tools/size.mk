# Synthesis that keeps every RTL instance as a unit, for the per-unit size
# table: $(call size_units,LEVEL,KIND,REPORT_DIR) with KIND grouped or bounded
define size_units
	mkdir -p $(3)
	env DESIGN_NAME=$(1) RTL_FILES="$(abspath $(RTL_$(1)))" SDC_FILE=$(abspath $(SDC_$(1))) \
	  LIB_FILES="$(SYNTH_LIBS) $(EXTRA_LIBS_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(FLOW_THREADS) \
	  SCAN_EN_FREE=1 REPORTS=$(abspath $(3)) \
	  $(SYNTHESIS_TOOL) tools/size_units.tcl $(2) > $(3)/units_$(2).log 2>&1 || { tail -20 $(3)/units_$(2).log; exit 1; }
endef
