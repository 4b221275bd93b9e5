# Tools of the layout and synthesis flow. The project Makefile reaches them
# only through the variables and macros below.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
FLOW_THREADS ?= 8

# SYNTHESIS
# $(call synthesize,LEVEL,NETLIST,REPORT_DIR)
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
define synthesize
	mkdir -p $(3)
	env DESIGN_NAME=$(1) RTL_FILES="$(abspath $(RTL_$(1)))" SDC_FILE=$(abspath $(SDC_$(1))) \
	  LIB_FILES="$(SYNTH_LIBS) $(EXTRA_LIBS_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(FLOW_THREADS) \
	  SCAN_EN_FREE=1 NETLIST=$(abspath $(2)) REPORTS=$(abspath $(3)) \
	  $(SYNTHESIS_TOOL) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
endef

# LAYOUT
# $(call layout,LEVEL,ORFS_TARGETS)
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath build/flow/$(1)) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS) $(2)

# Batch Tcl in the layout tool: $(call layout_script,SCRIPT,ARGS...)
layout_script = env $(2) $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit $(1)

# Libraries and wire values for the project's own layout checks
CELL_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
CHECK_ENV = SLOW_LIBS="$(SYNTH_LIBS) $(CHECK_SLOW_LIBS_$*)" FAST_LIBS="$(CHECK_FAST_LIBS_$*) $(CELL_FAST_LIBS)" \
  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl MACRO_HALO=8 SCAN_CHAINS=8

# The timing ECO repairs against the same libraries as the flow: the top's
# against the partition's budget models
REPAIR_ENV = SLOW_LIBS="$(SYNTH_LIBS) $(REPAIR_SLOW_LIBS_$*)" FAST_LIBS="$(REPAIR_FAST_LIBS_$*) $(CELL_FAST_LIBS)" \
  RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl MACRO_HALO=8 SCAN_CHAINS=8

# Libraries of each corner for the hand-off views
VIEW_LIBS_slow = $(SYNTH_LIBS)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# The top's checks time through the partition's views
CHECK_SLOW_LIBS_cdm_top = build/flow/cdm_rx/views/cdm_rx_slow.lib
CHECK_FAST_LIBS_cdm_top = build/flow/cdm_rx/views/cdm_rx_fast.lib
REPAIR_SLOW_LIBS_cdm_top = build/flow/cdm_rx/views/cdm_rx_budget_slow.lib
REPAIR_FAST_LIBS_cdm_top = build/flow/cdm_rx/views/cdm_rx_budget_fast.lib
