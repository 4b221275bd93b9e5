# EQUIVALENCE
# eq-LEVEL proves the last netlist of the level's flow equal to its RTL.
# EQ_NETLIST=FILE checks another netlist of the level, and EQ_RTL=FILES
# other sources, without touching the level's stage keys.

EQ_LEVELS := cdm_rx cdm_top
EQ_THREADS ?= 8
EQ_WALL_S ?= 1800
EQ_NETLIST ?=

# eqcheck refuses a path through a symbolic link, and build is one.
EQ_HOME = $(addsuffix /eq,$(realpath build))

# The RTL ties scan_out low, and the chains are stitched only in layout.
EQ_DROPPED_PORTS := scan_out

# A stitched top drives the partitions' scan inputs from its own last scan
# flops, so these pins are tied off in both designs.
EQ_TIED_PINS_cdm_top := cdm_rx.scan_in=8'b0

# $(call last_netlist,LEVEL) is a shell substitution that gives the routed
# netlist when the layout has finished on the current synthesis, else the
# synthesized one.
last_netlist = $$(if [ -f $(call stamp,$(1),gds) ] && [ $(call stamp,$(1),gds) -nt $(call stamp,$(1),synth) ]; \
  then echo $(call results,$(1))/6_final.v; else echo $(call results,$(1))/1_2_yosys.v; fi)

EQ_CLOCKS_cdm_rx := clk
EQ_CLOCKS_cdm_top := clk hclk

# Glitches and crossings are not judged with more than one clock.
eq_control_rule = $(if $(word 2,$(EQ_CLOCKS_$(1))),off,on)

eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
eq_list = [$(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(foreach item,$(1),'$(item)')))]

.PHONY: $(addprefix eq-,$(EQ_LEVELS))
$(addprefix eq-,$(EQ_LEVELS)): eq-%: build/flow/%/stamps/synth.done
	@test -n "$(EQ_HOME)" || { echo "build is missing"; exit 1; }
	rm -rf $(EQ_HOME)/$*
	mkdir -p $(EQ_HOME)/$*/in $(EQ_HOME)/$*/rtl

# Reference from the RTL, partitions as black boxes at the top
	gatesyn ref --top $* $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	  $(addprefix --remove-port ,$(EQ_DROPPED_PORTS)) --ignore-assertions --threads $(EQ_THREADS) \
	  --findings $(EQ_HOME)/$*/findings.txt -o $(EQ_HOME)/$*/rtl/ref.v $(or $(EQ_RTL),$(RTL_$*)) > $(EQ_HOME)/$*/ref.log 2>&1 \
	  || { tail -20 $(EQ_HOME)/$*/ref.log; exit 1; }
	python3 tools/eq/functional_copy.py --top $* $(foreach pin,$(EQ_TIED_PINS_$*),--tie-pin "$(pin)") \
	  $(EQ_HOME)/$*/rtl/ref.v $(EQ_HOME)/$*/in/ref.v
	cp $(EQ_HOME)/$*/rtl/ref.v.boxes $(EQ_HOME)/$*/in/ref.v.boxes

# Netlist copy with the same ports and pins
	@netlist=$(or $(EQ_NETLIST),$(call last_netlist,$*)); \
	echo "netlist: $$netlist"; echo "$$netlist" > $(EQ_HOME)/$*/netlist.txt; \
	python3 tools/eq/functional_copy.py --top $* $(addprefix --drop-port ,$(EQ_DROPPED_PORTS)) \
	  $(foreach pin,$(EQ_TIED_PINS_$*),--tie-pin "$(pin)") $$netlist $(EQ_HOME)/$*/in/net.v
	cp -r build/flow/$*/synth/stages $(EQ_HOME)/$*/in/stages

	sed -e "s|@TOP@|$*|" \
	  -e "s|@LIBERTY@|$(call eq_list,$(SYNTH_LIBS))|" \
	  -e "s|@CLOCKS@|$(call eq_list,$(EQ_CLOCKS_$*))|" \
	  -e "s|@CONTROL_RULE@|$(call eq_control_rule,$*)|" \
	  -e "s|@THREADS@|$(EQ_THREADS)|" \
	  -e "s|@WALL@|$(EQ_WALL_S)|" \
	  tools/eq/job.yaml.in > $(EQ_HOME)/$*/job.yaml

# Only exit 0 is a proof. A real difference can also end as 2, no answer.
	@cd $(EQ_HOME)/$* && start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep 'Verdict:' eqcheck.out | tail -1; \
	echo "eq-$*: exit $$status after $$(( $$(date +%s) - start )) s ($(EQ_HOME)/$*/eqcheck.out)"; \
	exit $$status
