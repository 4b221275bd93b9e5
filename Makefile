# Surdo-CDM build: synthesis, layout and hand-off views of each level.
# Every stage is keyed on the content of its inputs and restarts only when
# those, or an earlier stage's key, change.

include $(wildcard tools/*.mk)
-include model/cases.mk

.DEFAULT_GOAL := all
.PHONY: all
.SECONDARY:
SHELL := /bin/bash
.SECONDEXPANSION:

LEVELS := cdm_rx cdm_top
STAGES := synth floorplan place cts route eco gds views

# SOURCES
WRAPPERS := rtl/cdm_clkgate.sv rtl/cdm_rst_sync.sv rtl/cdm_sram_256x32.sv rtl/cdm_sram_512x64.sv rtl/cdm_sync2.sv
RTL_cdm_rx ?= rtl/cdm_pkg.sv $(WRAPPERS) rtl/cdm_rx.sv $(sort $(wildcard rtl/rx_*.sv))
RTL_cdm_top ?= rtl/cdm_pkg.sv $(WRAPPERS) rtl/cdm_rx.sv rtl/cdm_top.sv $(sort $(wildcard rtl/rx_*.sv rtl/top_*.sv))
SDC_cdm_rx := constraints/cdm_rx/func.sdc
SDC_cdm_top := constraints/cdm_top/func.sdc
BLACKBOXES_cdm_top := cdm_rx
EXTRA_LIBS_cdm_top = build/flow/cdm_rx/views/cdm_rx_slow.lib
SYNTH_AFTER_cdm_top := build/flow/cdm_rx/stamps/views.done

FLOW_FILES_cdm_rx = $(sort $(wildcard flow/cdm_rx/*))
FLOW_FILES_cdm_top = $(sort $(wildcard flow/cdm_top/*))

all: $(foreach level,$(LEVELS),$(level)-views)

# CONTENT KEYS
# Each stage has a key file that holds the hash of its own inputs. The keys are
# brought up to date while this file is read, and a key file is rewritten only
# when its hash changes, so a stage restarts only after a change of content.
# A stage also restarts when an earlier stage has run again.
results = build/flow/$(1)/results/ihp-sg13g2/$(1)/base
stamp = build/flow/$(1)/stamps/$(2).done
key = build/flow/$(1)/keys/$(2).key

INPUTS_synth = $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl tools/flow.mk
INPUTS_floorplan = $(SDC_$(1)) $(wildcard $(addprefix flow/$(1)/,config.mk tracks.tcl route_layers.tcl macros.tcl pdn.tcl scan_swap.tcl))
INPUTS_place = $(wildcard $(addprefix flow/$(1)/,pins.tcl elbow.tcl scan_stitch.tcl place_repair.tcl))
INPUTS_cts = $(wildcard flow/$(1)/post_cts.tcl flow/$(1)/clock_trunk.tcl flow/$(1)/clock_cells.tcl flow/$(1)/clock_trim.tcl)
INPUTS_route = $(wildcard flow/$(1)/route_layers.tcl)
INPUTS_eco = scripts/eco.tcl tools/flow.mk $(wildcard flow/$(1)/clock_trim.tcl flow/$(1)/clock_cells.tcl)
INPUTS_gds = scripts/write_def.tcl
INPUTS_views = $(wildcard flow/$(1)/views.tcl) scripts/scaled_spef.tcl scripts/handoff_sdc.tcl constraints/$(1)/shift.sdc $(BUDGET_INPUTS_$(1)) \
  $(MODEL_INPUTS_$(1))

# The new hash goes to a file of this shell's own, so that makes started side
# by side cannot move each other's half-written hash into place (that once
# made every stage of a level rebuild).
update_key = $(shell mkdir -p $(dir $(1)) && cat $(2) /dev/null | sha256sum > $(1).new.$$$$ && \
  if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi)
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(call update_key,$(call key,$(level),$(stage)),$(call INPUTS_$(stage),$(level)))))

# STAGES
build/flow/%/stamps/synth.done: build/flow/%/keys/synth.key $$(SYNTH_AFTER_$$*)
	@mkdir -p $(call results,$*) $(@D)
	$(call synthesize,$*,$(call results,$*)/1_2_yosys.v,build/flow/$*/synth)
	cp $(SDC_$*) $(call results,$*)/1_2_yosys.sdc
	$(call layout,$*,do-1_synth)
	-python3 scripts/cell_report.py $* build/flow/$*/synth/cell_usage.txt > build/flow/$*/synth/size.txt
	touch $@

build/flow/%/stamps/floorplan.done: build/flow/%/keys/floorplan.key build/flow/%/stamps/synth.done
	$(call layout,$*,do-floorplan)
	touch $@

build/flow/%/stamps/place.done: build/flow/%/keys/place.key build/flow/%/stamps/floorplan.done
	$(call layout,$*,do-place)
	$(call layout_script,scripts/write_def.tcl,ODB=$(call results,$*)/3_place.odb DEF=build/flow/$*/placed.def) > build/flow/$*/write_def.log
	touch $@

build/flow/%/stamps/cts.done: build/flow/%/keys/cts.key build/flow/%/stamps/place.done
	$(call layout,$*,do-cts)
	touch $@

build/flow/%/stamps/route.done: build/flow/%/keys/route.key build/flow/%/stamps/cts.done
	$(call layout,$*,do-route)
	touch $@

# The ECO repairs what extraction shows on the routed and filled database and
# routes the touched nets again. It always starts from the router's result. The
# top first trims its designed clock's taps against the partitions' mean
# register latency.
TRIM_cdm_top = CLOCK_TRIM=flow/cdm_top/clock_trim.tcl CLOCK_TRIM_ARRIVAL=build/flow/cdm_rx/views/cdm_rx_slow.arrival
build/flow/%/stamps/eco.done: build/flow/%/keys/eco.key build/flow/%/stamps/route.done
	@mkdir -p build/flow/$*/eco
	$(call layout_script,scripts/eco.tcl,$(REPAIR_ENV) $(TRIM_$*) SDC=$(abspath $(SDC_$*)) \
	  ECO_IN=$(call results,$*)/5_3_fillcell.odb ECO_OUT=$(call results,$*)/5_route.odb \
	  ECO_DIR=build/flow/$*/eco RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  ROUTE_LAYERS=flow/$*/route_layers.tcl FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  ROUTE_DRC=build/flow/$*/reports/ihp-sg13g2/$*/base/5_route_drc.rpt) \
	  > build/flow/$*/eco/eco.log 2>&1 || { tail -20 build/flow/$*/eco/eco.log; exit 1; }
	grep '^ECO' build/flow/$*/eco/eco.log
	touch $@

build/flow/%/stamps/gds.done: build/flow/%/keys/gds.key build/flow/%/stamps/eco.done
	$(call layout,$*,do-finish do-gds)
	$(call layout_script,scripts/write_def.tcl,ODB=$(call results,$*)/6_final.odb DEF=build/flow/$*/final.def) > build/flow/$*/write_def.log
	touch $@

# Hand-off views: timing models per corner, abstract, netlist, layout and constraints
# The partition's budget models, whose port checks are the func budgets of its
# sign-off configuration, serve the top's timing repair. BUDGET_CLOCK is the
# period and the setup and hold uncertainty of clk in the partition's SDC.
BUDGET_CORNERS_cdm_rx := slow fast
BUDGET_INPUTS_cdm_rx := scripts/budget_model.py signoff/cdm_rx.toml
BUDGET_CLOCK := 7.692 0.25 0.05
VIEW_BLOCKS_cdm_top = build/flow/cdm_rx/views/cdm_rx_$(corner).lib
VIEW_BLOCK_LIB_cdm_top = build/flow/cdm_rx/views/cdm_rx_$(1).lib
# Capacitance of each corner's extraction in the sign-off
VIEW_CAP_slow := 1.12
VIEW_CAP_typ := 1.0
VIEW_CAP_fast := 0.88
# Timing models: the partition's of the functional mode, the top's of both
# modes. The top's models are written into raw/ and corrected there, because
# a timing model cannot carry the reset and crossing bounds, which ignore the
# clock latency.
MODEL_MODES_cdm_rx := func
MODEL_MODES_cdm_top := func shift
MODEL_RAW_cdm_top := /raw
MODEL_INPUTS_cdm_top := scripts/model_compare.tcl scripts/model_correct.py scripts/port_figures.tcl constraints/cdm_top/func.sdc
model_name = $(1)$(if $(filter shift,$(2)),_shift)_$(3)
# $(call model_compare,LEVEL,RESULTS,VIEW_DIR,MODE,CORNER,SIDE,LIB,DIR): a level's
# ports timed on its routed database or on its model, in the hand-off context
model_compare = $(call layout_script,scripts/model_compare.tcl,MODEL_LEVEL=$(1) MODEL_MODE=$(4) MODEL_SIDE=$(6) \
  MODEL_CORNER=$(5) MODEL_SLEW=0.1 MODEL_DERATE=ocv MODEL_CAP_SCALE=$(VIEW_CAP_$(5)) \
  MODEL_LIBS="$(VIEW_LIBS_$(5)) $(call VIEW_BLOCK_LIB_$(1),$(5))" MODEL_LIB=$(7) \
  MODEL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(3)/$(1).lef" MODEL_NETLIST=$(3)/$(1).v \
  MODEL_ODB=$(2)/6_final.odb MODEL_SPEF=$(2)/6_final.spef MODEL_DIR=$(8) $(9))
# $(call correct_models,LEVEL,RESULTS,VIEW_DIR): each raw model timed against
# the routed level in its mode and corner and corrected where it is optimistic
define correct_models
	$(foreach mode,$(MODEL_MODES_$(1)),$(foreach corner,slow typ fast,\
	  $(call model_compare,$(1),$(2),$(3),$(mode),$(corner),block,,$(3)/raw) > $(3)/raw/$(mode)_$(corner)_block.log 2>&1 && \
	  $(call model_compare,$(1),$(2),$(3),$(mode),$(corner),model,$(3)/raw/$(call model_name,$(1),$(mode),$(corner)).lib,$(3)/raw,MODEL_FIGURES_ONLY=1) \
	    > $(3)/raw/$(mode)_$(corner)_model.log 2>&1 && \
	  python3 scripts/model_correct.py $(3)/raw/$(call model_name,$(1),$(mode),$(corner)).lib \
	    $(3)/raw/$(1)_$(mode)_$(corner)_block.txt $(3)/raw/$(1)_$(mode)_$(corner)_model.txt "$(mode).sdc at $(corner)" \
	    $(3)/$(call model_name,$(1),$(mode),$(corner)).lib > $(3)/raw/correct_$(mode)_$(corner).log &&)) true
endef

# $(call views,LEVEL,RESULTS,VIEW_DIR,DEF): the hand-off views of a routed level
define views
	@mkdir -p $(3)$(MODEL_RAW_$(1))
	$(foreach mode,$(MODEL_MODES_$(1)),$(foreach corner,slow typ fast,$(call layout_script,flow/$(1)/views.tcl,VIEW_CORNER=$(corner) \
	  VIEW_LIBS="$(VIEW_LIBS_$(corner)) $(VIEW_BLOCKS_$(1))" VIEW_DIR=$(3) RESULTS_DIR=$(2) \
	  VIEW_MODE=$(mode) VIEW_MODEL_DIR=$(3)$(MODEL_RAW_$(1)) CDM_SDC=constraints/$(1)/$(mode).sdc \
	  SCAN_EN_FREE=1 NO_PORT_DRIVERS=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  SCALED_SPEF_TCL=scripts/scaled_spef.tcl VIEW_CAP_SCALE=$(VIEW_CAP_$(corner))) \
	  > $(3)/$(if $(filter shift,$(mode)),shift_)$(corner).log 2>&1 &&)) true
	cp $(2)/6_final.v $(3)/$(1).v
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(4) $(3)/$(1).def
	$(foreach mode,func shift,$(call layout_script,scripts/handoff_sdc.tcl,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(mode) \
	  HANDOFF_SLOW_LIBS="$(VIEW_LIBS_slow) $(call VIEW_BLOCK_LIB_$(1),slow)" \
	  HANDOFF_FAST_LIBS="$(VIEW_LIBS_fast) $(call VIEW_BLOCK_LIB_$(1),fast)" \
	  HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
	  HANDOFF_OUT=$(3)/$(1)_$(mode).sdc) > $(3)/sdc_$(mode).log 2>&1 \
	  || { tail -20 $(3)/sdc_$(mode).log; exit 1; };)
	cp $(2)/6_final.spef $(3)/$(1).spef
	$(foreach corner,$(BUDGET_CORNERS_$(1)),python3 scripts/budget_model.py $(3)/$(1)_$(corner).lib \
	  signoff/$(1).toml $(3)/$(1)_$(corner).arrival $(BUDGET_CLOCK) $(3)/$(1)_budget_$(corner).lib &&) true
	$(if $(MODEL_RAW_$(1)),$(call correct_models,$(1),$(2),$(3)))
endef

build/flow/%/stamps/views.done: build/flow/%/keys/views.key build/flow/%/stamps/gds.done
	$(call views,$*,$(call results,$*),build/flow/$*/views,build/flow/$*/final.def)
	touch $@

# HAND-OFF CHECKS
# Each level's hand-off constraints against its own constraint files, per port
# group at both corners, and each timing model against the routed level at
# every corner, in each mode that has a model.
.PHONY: handoff-check
handoff-check: handoff-check-cdm_rx handoff-check-cdm_top
# $(call handoff_check,LEVEL,RESULTS,VIEW_DIR)
define handoff_check
	@mkdir -p $(3)/check
	@status=0; \
	$(foreach mode,func shift,$(foreach side,own handoff,$(call layout_script,scripts/handoff_compare.tcl,COMPARE_LEVEL=$(1) \
	  COMPARE_MODE=$(mode) COMPARE_SIDE=$(side) COMPARE_CORNERS="slow fast" \
	  COMPARE_SLOW_LIBS="$(VIEW_LIBS_slow) $(call VIEW_BLOCK_LIB_$(1),slow)" COMPARE_FAST_LIBS="$(VIEW_LIBS_fast) $(call VIEW_BLOCK_LIB_$(1),fast)" \
	  COMPARE_ODB=$(2)/6_final.odb COMPARE_SPEF=$(2)/6_final.spef \
	  COMPARE_HANDOFF=$(3)/$(1)_$(mode).sdc COMPARE_DIR=$(3)/check) \
	  > $(3)/check/compare_$(mode)_$(side).log 2>&1 || status=1;) \
	  sed -n '/^COMPARE.*worst/,$$p' $(3)/check/compare_$(mode)_handoff.log;) \
	$(foreach mode,$(MODEL_MODES_$(1)),$(foreach corner,slow typ fast,$(foreach side,block model,\
	  $(call model_compare,$(1),$(2),$(3),$(mode),$(corner),$(side),$(3)/$(call model_name,$(1),$(mode),$(corner)).lib,$(3)/check) \
	  > $(3)/check/model_$(mode)_$(corner)_$(side).log 2>&1 || status=1;) \
	  sed -n '/^MODEL.*against/,$$p' $(3)/check/model_$(mode)_$(corner)_model.log;)) \
	exit $$status
endef
handoff-check-%: build/flow/%/stamps/views.done
	$(call handoff_check,$*,$(call results,$*),build/flow/$*/views)

# Each hand-off check must fail on its bad input: the files in tests/cases/handoff,
# and the top's model as written, before its correction
NEGATIVE_DIR := build/flow/cdm_rx/views/negative
COMPARE_RX = $(call layout_script,scripts/handoff_compare.tcl,COMPARE_LEVEL=cdm_rx COMPARE_MODE=func \
  COMPARE_SIDE=$(1) COMPARE_CORNERS="slow fast" COMPARE_SLOW_LIBS="$(VIEW_LIBS_slow)" COMPARE_FAST_LIBS="$(VIEW_LIBS_fast)" \
  COMPARE_ODB=$(call results,cdm_rx)/6_final.odb COMPARE_SPEF=$(call results,cdm_rx)/6_final.spef \
  COMPARE_HANDOFF=tests/cases/handoff/unreferenced_func.sdc COMPARE_DIR=$(NEGATIVE_DIR))
MODEL_RX = $(call layout_script,scripts/model_compare.tcl,MODEL_LEVEL=cdm_rx MODEL_MODE=func MODEL_SIDE=$(1) MODEL_CORNER=slow \
  MODEL_SLEW=0.1 MODEL_DERATE=ocv MODEL_CAP_SCALE=1.0 MODEL_SDC=tests/cases/handoff/bounded_spectra.sdc \
  MODEL_LIBS="$(VIEW_LIBS_slow)" MODEL_LIB=build/flow/cdm_rx/views/cdm_rx_slow.lib \
  MODEL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef build/flow/cdm_rx/views/cdm_rx.lef" MODEL_NETLIST=build/flow/cdm_rx/views/cdm_rx.v \
  MODEL_ODB=$(call results,cdm_rx)/6_final.odb MODEL_SPEF=$(call results,cdm_rx)/6_final.spef MODEL_DIR=$(NEGATIVE_DIR))
MODEL_TOP = $(call model_compare,cdm_top,$(call results,cdm_top),build/flow/cdm_top/views,func,slow,$(1),$(2),$(NEGATIVE_DIR))
.PHONY: handoff-check-negative
handoff-check-negative: build/flow/cdm_rx/stamps/views.done build/flow/cdm_top/stamps/views.done
	@mkdir -p $(NEGATIVE_DIR)
	@if $(call layout_script,scripts/handoff_sdc.tcl,HANDOFF_LEVEL=cdm_rx HANDOFF_MODE=func \
	  HANDOFF_CHECK=tests/cases/handoff/copied_func.sdc) > $(NEGATIVE_DIR)/portable.log 2>&1; \
	  then echo "portability check passed on copied_func.sdc"; exit 1; fi
	@grep -c 'HANDOFF FAULT' $(NEGATIVE_DIR)/portable.log
	@$(call COMPARE_RX,own) > $(NEGATIVE_DIR)/compare_own.log 2>&1
	@if $(call COMPARE_RX,handoff) > $(NEGATIVE_DIR)/compare_handoff.log 2>&1; \
	  then echo "constraint comparison passed on unreferenced_func.sdc"; exit 1; fi
	@grep '^COMPARE.*differ' $(NEGATIVE_DIR)/compare_handoff.log
	@$(call MODEL_RX,block) > $(NEGATIVE_DIR)/model_block.log 2>&1
	@if $(call MODEL_RX,model) > $(NEGATIVE_DIR)/model_model.log 2>&1; \
	  then echo "model comparison passed on bounded_spectra.sdc"; exit 1; fi
	@grep '^MODEL.*optimistic by' $(NEGATIVE_DIR)/model_model.log
	@$(call MODEL_TOP,block,) > $(NEGATIVE_DIR)/model_top_block.log 2>&1
	@if $(call MODEL_TOP,model,build/flow/cdm_top/views/raw/cdm_top_slow.lib) > $(NEGATIVE_DIR)/model_top_raw.log 2>&1; \
	  then echo "model comparison passed on the top's uncorrected model"; exit 1; fi
	@grep '^MODEL.*optimistic by' $(NEGATIVE_DIR)/model_top_raw.log

# Stage targets that stop cleanly: cdm_rx-synth, cdm_rx-place, ...
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(level)-$(stage): $(call stamp,$(level),$(stage)))))
.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

# CHECKS
# check-LEVEL-STAGE holds the stage's database to the floorplan, scan and
# timing rules, and fails on slack that signoff/pending does not list.
stage_database = $(call results,$(1))/$(patsubst place,3_place,$(patsubst cts,4_cts,$(patsubst route,5_route,$(patsubst eco,5_route,$(2))))).odb
stage_parasitics = $(if $(filter eco,$(2)),SPEF_SLOW=build/flow/$(1)/eco/after_slow.spef SPEF_FAST=build/flow/$(1)/eco/after_fast.spef)
stage_drc = $(if $(filter route,$(1)),build/flow/$$*/reports/ihp-sg13g2/$$*/base/5_route_drc.rpt)$(if $(filter eco,$(1)),build/flow/$$*/eco/eco_drc.rpt)

define stage_check
check-%-$(1): build/flow/%/stamps/$(1).done
	$$(call layout_script,scripts/check_layout.tcl,$$(CHECK_ENV) LEVEL=$$* STAGE=$(1) \
	  ODB=$$(call stage_database,$$*,$(1)) SDC=$$(abspath $$(SDC_$$*)) $$(call stage_parasitics,$$*,$(1))) \
	  > build/flow/$$*/check_$(1).txt 2>&1
	python3 scripts/check_slack.py $$* build/flow/$$*/check_$(1).txt $(call stage_drc,$(1))
endef
$(foreach stage,place cts route eco,$(eval $(call stage_check,$(stage))))

# Cells against the planned size
size-%: build/flow/%/stamps/synth.done
	python3 scripts/cell_report.py $* build/flow/$*/synth/cell_usage.txt

# Cells, flip-flops and area of each unit, from synthesis runs that keep the hierarchy
.PHONY: size-units size-check-negative
size-units: $(foreach level,$(LEVELS),build/sizing/$(level)/units.txt)
build/sizing/%/units.txt: build/flow/%/stamps/synth.done tools/size_units.tcl scripts/cell_report.py
	$(call size_units,$*,grouped,build/sizing/$*)
	$(call size_units,$*,bounded,build/sizing/$*)
	python3 scripts/cell_report.py $* build/flow/$*/synth/cell_usage.txt --units build/sizing/$* > $@.new; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# The size report must fail on every bad input in tests/cases/size
size-check-negative:
	@for usage in tests/cases/size/*.txt; do \
	  name=$$(basename $$usage .txt); \
	  if report=$$(python3 scripts/cell_report.py $${name%_*} $$usage); then echo "size report passed on $$usage"; exit 1; fi; \
	  echo "$$report" | grep '^FAIL' || { echo "no FAIL line on $$usage"; exit 1; }; \
	done

# Constraints and taps before routing, each run in its own folder. A level
# that is not placed yet is judged on its synthesized netlist.
EARLY_cdm_rx := place build/flow/cdm_rx/placed.def
EARLY_cdm_top := place build/flow/cdm_top/placed.def

early-%: build/flow/%/stamps/$$(word 1,$$(EARLY_$$*)).done
	signoff run signoff/$*.toml --early $(word 2,$(EARLY_$*)) --out build/signoff/$*.early

# Whole sign-off of both levels and the project's own checks; the sign-off
# writes its figures to runs/signoff.csv.
.PHONY: signoff
signoff: $(foreach level,$(LEVELS),$(level)-views)
	scripts/signoff.sh

clean-flow-%:
	rm -rf build/flow/$*

# The top's supply feed points in its sign-off configuration, from its grid
feed-points: build/flow/cdm_top/stamps/gds.done
	python3 scripts/feed_points.py build/flow/cdm_top/final.def signoff/cdm_top.toml

feed-points-check: build/flow/cdm_top/stamps/gds.done
	python3 scripts/feed_points.py build/flow/cdm_top/final.def signoff/cdm_top.toml --check

# The kit's recommended DRC rules, which the sign-off's drc check leaves out, on
# each level's GDS
recommended-drc-%: build/flow/%/stamps/gds.done
	python3 scripts/recommended_drc.py --gds $(call results,$*)/6_final.gds --top $* \
	  --run-dir build/drc/$*/recommended

# The recommended DRC check must fail on the bad cases of tests/cases/drc (two
# 6.0 um lines 4.0 um apart, the second 6.0 or 2.2 um wide) and pass at 5.0 um
.PHONY: recommended-drc-negative
recommended-drc-negative:
	@mkdir -p build/drc/negative
	@for case in wide:4.0:6.0 narrow:4.0:2.2 spaced:5.0:6.0; do \
	  IFS=: read name space second <<< "$$case"; \
	  gds=build/drc/negative/$$name.gds; \
	  python3 tests/cases/drc/tm2_lines.py $$gds $$space $$second || exit 1; \
	  python3 scripts/recommended_drc.py --gds $$gds --top tm2_lines --run-dir build/drc/negative/$$name \
	    > build/drc/negative/$$name.log 2>&1; status=$$?; \
	  if [ $$name = spaced ]; then \
	    [ $$status -eq 0 ] || { echo "recommended DRC check failed on $$name"; tail -5 build/drc/negative/$$name.log; exit 1; }; \
	    grep 'RECOMMENDED DRC PASS' build/drc/negative/$$name.log; \
	  else \
	    [ $$status -ne 0 ] || { echo "recommended DRC check passed on $$name"; exit 1; }; \
	    grep -E '^  TM2.bR +1 at' build/drc/negative/$$name.log || { echo "no TM2.bR marker on $$name"; exit 1; }; \
	  fi; \
	done

# The top's outline, instances, channels, margins, pins, notch and chains
floorplan-check-cdm_top: build/flow/cdm_top/stamps/place.done
	$(call layout_script,scripts/top_floorplan_check.tcl,ODB=$(call results,cdm_top)/3_place.odb \
	  REPORT=build/flow/cdm_top/floorplan_check.txt) > build/flow/cdm_top/floorplan_check.log 2>&1 \
	  || { tail -20 build/flow/cdm_top/floorplan_check.log; exit 1; }
	grep -c PASS build/flow/cdm_top/floorplan_check.txt

# Continuous integration: every step, then a count of passed and failed steps
.PHONY: ci
ci:
	scripts/ci.sh
