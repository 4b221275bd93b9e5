# ECO 1
# Synthesis of the patched sources with the release's script and settings, and
# the layout tool's sessions of the ECO on the release's routed top.

# $(call eco1_synthesize,TOP,RTL,SDC,BLACKBOXES,EXTRA_LIBS,NETLIST,REPORT_DIR)
define eco1_synthesize
	mkdir -p $(7)
	env DESIGN_NAME=$(1) RTL_FILES="$(abspath $(2))" SDC_FILE=$(abspath $(3)) \
	  LIB_FILES="$(SYNTH_LIBS) $(5)" BLACKBOXES="$(4)" \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(ECO1_THREADS) \
	  SCAN_EN_FREE=1 NETLIST=$(abspath $(6)) REPORTS=$(abspath $(7)) \
	  $(SYNTHESIS_TOOL) tools/synth.tcl > $(7)/synth.log 2>&1 || { tail -20 $(7)/synth.log; exit 1; }
endef

ECO1_THREADS ?= 4

# The step module alone, for area: its copies have a whole cycle.
# $(call eco1_synthesize_step,RTL,SDC,NETLIST,REPORT_DIR)
define eco1_synthesize_step
	mkdir -p $(4)
	$(SYNTHESIS_TOOL) --top top_estimator_step $(addprefix --lib ,$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --threads $(ECO1_THREADS) --dont-use '$(SYNTH_DONT_USE)' \
	  --sdc $(2) --goal area --effort high --same-polarity --stat $(4)/cell_usage.txt -o $(3) $(1) \
	  > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
endef

# Libraries and settings of the ECO's layout sessions: the release's repair
# set, the top's partitions timed by their budget models
ECO1_ENV = SLOW_LIBS="$(SYNTH_LIBS) $(REPAIR_SLOW_LIBS_cdm_top)" FAST_LIBS="$(REPAIR_FAST_LIBS_cdm_top) $(CELL_FAST_LIBS)" \
  ECO_HOOKS=$(abspath tools/eco1_hooks.tcl) \
  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl MACRO_HALO=8 SCAN_CHAINS=8
ECO1_PLAN_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(EXTRA_LIBS_cdm_top) \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# $(call eco1_layout_script,SCRIPT,ARGS...)
eco1_layout_script = env $(2) $(LAYOUT_TOOL) -threads $(ECO1_THREADS) -exit $(1)

# The ECO's routed netlist against the patched RTL, by the release's
# equivalence target with the ECO's sources, in a folder of its own.
.PHONY: eq-cdm_top_eco1
eq-cdm_top_eco1:
	@test -f build/eco1/layout/6_1_fill.v || { echo "the ECO is not routed: make eco1-route"; exit 1; }
	$(MAKE) --no-print-directory eq-cdm_top EQ_RTL='$(ECO1_RTL)' EQ_NETLIST=build/eco1/layout/6_1_fill.v \
	  EQ_HOME=$(realpath build)/eq-eco1

# The flow's finishing steps (final report, extraction, GDS merge) on the
# ECO's routed top, in a work folder of its own with the top's configuration.
# $(call eco1_flow,ORFS_TARGETS)
ECO1_WORK := build/eco1/flow
ECO1_RESULTS := $(ECO1_WORK)/results/ihp-sg13g2/cdm_top/base
eco1_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/cdm_top/config.mk) WORK_HOME=$(abspath $(ECO1_WORK)) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(ECO1_THREADS) $(1)
