CASE_NAMES := workload commit1 commit2 incomplete edges collision wide
CASE_SOURCES := $(wildcard model/*.py)
CASE_FILES := $(foreach name,$(CASE_NAMES),tests/cases/$(name)/expected.hex)

.PHONY: cases check-numerics

cases: $(CASE_FILES)

RX_CASE_NAMES := rx_schedule rx_ingest rx_cube

$(CASE_FILES) &: $(CASE_SOURCES)
	python3 -B model/cdm_cases.py --out tests/cases $(CASE_NAMES)
	python3 -B model/cdm_rx_cases.py --out tests/cases

check-numerics:
	python3 -B model/check_numerics.py

# The committed cases must be what the model writes now. The size, hand-off,
# reset crossing and DRC folders hold bad inputs of the project's own checks.
.PHONY: cases-check
cases-check:
	rm -rf build/cases-check
	python3 -B model/cdm_cases.py --out build/cases-check $(CASE_NAMES)
	python3 -B model/cdm_rx_cases.py --out build/cases-check
	diff -r -x README.rst -x size -x handoff -x reset_crossing -x drc build/cases-check tests/cases
