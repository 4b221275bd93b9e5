CASE_NAMES := workload commit1 commit2 incomplete edges collision
CASE_SOURCES := $(wildcard model/*.py)
CASE_FILES := $(foreach name,$(CASE_NAMES),tests/cases/$(name)/expected.hex)

.PHONY: cases check-numerics

cases: $(CASE_FILES)

$(CASE_FILES) &: $(CASE_SOURCES)
	python3 -B model/cdm_cases.py --out tests/cases $(CASE_NAMES)

check-numerics:
	python3 -B model/check_numerics.py

# The committed cases must be what the model writes now.
.PHONY: cases-check
cases-check:
	rm -rf build/cases-check
	python3 -B model/cdm_cases.py --out build/cases-check $(CASE_NAMES)
	diff -r -x README.rst build/cases-check tests/cases
