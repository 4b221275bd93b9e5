FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
export PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/cdm_rx/views

# DESIGN
export DESIGN_NAME = cdm_top
export DESIGN_NICKNAME = cdm_top
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/cdm_top/func.sdc
export CDM_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# MEMORIES AND PARTITIONS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_VIEWS)/cdm_rx.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PARTITION_VIEWS)/cdm_rx.gds
# The layout times the partitions by their budget models, whose port checks
# are the partition's port budgets, so every partition pin is held to its
# budget and not to the partition's real paths. The real timing views and
# flat timing judge the result.
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/cdm_rx_budget_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/cdm_rx_budget_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/cdm_rx_typ.lib
export CORNERS = slow fast

# OUTLINE
# The L follows the partition's size in its LEF. TOP_CELL_AREA is the top's
# standard-cell area with scan flops from the first synthesis, which sizes the
# elbow together with the two packer SRAMs.
export CHANNEL = 40
export MARGIN_WIDE = 40
export MARGIN_NARROW = 20
export MACRO_HALO = 10
export ELBOW_STRIP = 100
export TOP_CELL_AREA = 432500
export TOP_UTILIZATION = 0.70
OUTLINE := $(shell tclsh $(FLOW_DIR)/outline.tcl $(PARTITION_VIEWS)/cdm_rx.lef $(SRAM_DIR)/lef/$(SRAM).lef)
export DIE_AREA = $(wordlist 1,12,$(OUTLINE))
export CORE_AREA = $(wordlist 13,24,$(OUTLINE))

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_done.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export REMOVE_ABC_BUFFERS = 1

# PLACE
# A dense target keeps the top's logic in the elbow near its pins. At 0.62 it
# spread along the margins and took the tracks of the partitions' buses, and
# global routing overflowed ten times more.
export PLACE_DENSITY = 0.80
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/elbow.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# CTS
# The port budgets follow the built tree, so the partition's hook reads the
# constraints again before timing repair.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tree builder spends skew on timing unless bounded, and the flat skew
# over the partitions' registers, whose own trees add about 0.35 ns, must
# stay under 0.7 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.2

# A designed trunk, one branch along each arm with the near taps delayed, is
# built ahead of the tree builder, which then takes only the elbow's nets. Its
# taps are trimmed on estimates after the tree and on extraction after routing,
# because balanced on placement alone they came out up to 0.7 ns apart (run
# R10). CLOCK_TRUNK = 0 leaves the whole tree to the builder.
CLOCK_TRUNK ?= 1
ifeq ($(CLOCK_TRUNK),1)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS = -clk_nets {clk_elbow hclk} -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.2
endif
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Repair aims past zero because the estimates after the tree and at global
# route read the top's near-critical endpoints 0.06 to 0.15 ns better than
# extraction in the median and up to 0.6 ns at the 90th percentile (run R13).
# The timing ECO mends the few beyond that, mostly long crossings and far scan
# inputs.
export SETUP_SLACK_MARGIN = 0.6

# ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/partition_diodes.tcl
export SKIP_REPORT_METRICS = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export NUM_CORES = 8
