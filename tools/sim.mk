# TESTBENCH RUNS
# RUN=WORD keeps the runs of design.json whose plusargs contain WORD.

SIM_DIR ?= build/tb
SIM_PERIOD ?= 7.692
SIM_THREADS ?= 4
RUN ?=

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := -DFUNCTIONAL \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

SIM_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
SIM_RTL := $(shell $(SIM_JSON) '" ".join(d["files"])')
SIM_BENCH := $(shell $(SIM_JSON) '" ".join(d["bench"]["files"])')
SIM_INC := $(shell $(SIM_JSON) '" ".join("+incdir+" + i for i in d["bench"]["inc"])')
SIM_RUNS = $(SIM_JSON) '"\n".join(p for p in d["bench"]["plusargs"] if "$(RUN)" in p)'

SIM_VERILATOR := $(SIM_DIR)/verilator/Vcdm_tb

$(SIM_VERILATOR): design.json $(SIM_RTL) $(SIM_BENCH) $(wildcard tb/*.svh)
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -O2 -j $(SIM_THREADS) --threads 1 \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
		--timescale 1ns/1ps --top-module cdm_tb -Mdir $(SIM_DIR)/verilator \
		$(SIM_INC) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
		|| (tail -40 $(SIM_DIR)/verilator/build.log; exit 1)

# Each run passes only when its last line is BENCH PASS.
.PHONY: sim sim-4state
sim: $(SIM_VERILATOR)
	@$(SIM_RUNS) | while read -r args; do \
		name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s.%N); \
		$(SIM_VERILATOR) +verilator+quiet $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		grep '^FIGURE' $(SIM_DIR)/$$name.log | sed "s/^/  $$name: /"; \
		if [ $$status = 0 ] && ! grep -q '^ERROR\|%Error\|BENCH FAIL' $(SIM_DIR)/$$name.log \
			&& [ "$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "PASS $$name $${seconds} s"; \
		else \
			echo "FAIL $$name $${seconds} s ($(SIM_DIR)/$$name.log)"; echo failed >> $(SIM_DIR)/failed; \
		fi; \
	done; \
	if [ -f $(SIM_DIR)/failed ]; then rm -f $(SIM_DIR)/failed; exit 1; fi

sim-4state:
	mkdir -p $(SIM_DIR)/poppy
	@$(SIM_RUNS) | while read -r args; do \
		name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
		poppy sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache --timescale 1ns/1ps --top cdm_tb \
			$(SIM_INC) $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) $$args +period_ns=$(SIM_PERIOD) \
			> $(SIM_DIR)/poppy/$$name.log 2>&1; \
		status=$$?; \
		if [ $$status = 0 ] && ! grep -q '^ERROR\|BENCH FAIL' $(SIM_DIR)/poppy/$$name.log \
			&& [ "$$(tail -n 1 $(SIM_DIR)/poppy/$$name.log)" = "BENCH PASS" ]; then \
			echo "PASS $$name (four-state)"; \
		else \
			echo "FAIL $$name (four-state, $(SIM_DIR)/poppy/$$name.log)"; echo failed >> $(SIM_DIR)/failed-poppy; \
		fi; \
	done; \
	if [ -f $(SIM_DIR)/failed-poppy ]; then rm -f $(SIM_DIR)/failed-poppy; exit 1; fi

# PARTITION TESTBENCH
# Runs the partition's own bench on cdm_rx alone, once per case.

SIM_RX_DIR ?= build/tb-rx
SIM_RX_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cdm_rx.json"))["files"]))')
SIM_RX_TESTS := schedule ingest cube
SIM_RX_VERILATOR := $(SIM_RX_DIR)/verilator/Vcdm_rx_tb

$(SIM_RX_VERILATOR): designs/cdm_rx.json $(SIM_RX_RTL) tb/rx/cdm_rx_tb.sv
	mkdir -p $(SIM_RX_DIR)/verilator
	verilator --binary --timing -O2 -j $(SIM_THREADS) --threads 1 \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
		--timescale 1ns/1ps --top-module cdm_rx_tb -Mdir $(SIM_RX_DIR)/verilator \
		$(SIM_MODELS) $(SIM_RX_RTL) tb/rx/cdm_rx_tb.sv > $(SIM_RX_DIR)/verilator/build.log 2>&1 \
		|| (tail -40 $(SIM_RX_DIR)/verilator/build.log; exit 1)

.PHONY: sim-rx
sim-rx: $(SIM_RX_VERILATOR)
	@status=0; for test in $(SIM_RX_TESTS); do \
		$(SIM_RX_VERILATOR) +verilator+quiet +test=$$test +period_ns=$(SIM_PERIOD) > $(SIM_RX_DIR)/$$test.log 2>&1; \
		if [ $$? = 0 ] && ! grep -q 'BENCH FAIL\|%Error' $(SIM_RX_DIR)/$$test.log \
			&& [ "$$(grep -v '^- ' $(SIM_RX_DIR)/$$test.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "PASS rx $$test"; \
		else \
			echo "FAIL rx $$test ($(SIM_RX_DIR)/$$test.log)"; status=1; \
		fi; \
	done; exit $$status
