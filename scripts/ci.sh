#!/bin/bash
# Runs every CI step in order, keeps going after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."
STEP_LOGS=build/ci
source scripts/steps.sh

# MODEL AND CASES
step numerics python3 model/check_numerics.py
step cases make cases-check

# LAYOUT AT FULL SIZE
# Both levels through detailed routing and the timing ECO, each stage held to
# its rules. The partition goes on to its views, which the top's synthesis and
# layout read. The top's supply feed points in its sign-off configuration must
# match its grid, and both GDS must meet the kit's recommended DRC rules.
step flow-cdm_rx make check-cdm_rx-place check-cdm_rx-cts check-cdm_rx-route check-cdm_rx-eco
step flow-cdm_top make check-cdm_top-place check-cdm_top-cts check-cdm_top-route check-cdm_top-eco cdm_top-gds
step feed-points make feed-points-check
step recommended-drc make recommended-drc-cdm_rx recommended-drc-cdm_top recommended-drc-negative
step floorplan-cdm_top make floorplan-check-cdm_top
step size make size-cdm_rx size-cdm_top
step size-negative make size-check-negative
step early-cdm_rx make early-cdm_rx
step early-cdm_top make early-cdm_top

# FUNCTION: LOCK, DESIGN, BENCH, COVERAGE, MUTANTS
step function-cdm_rx signoff run signoff/cdm_rx.toml --only lock,design,bench,mutants --out build/ci/so-function-cdm_rx
step function-cdm_top signoff run signoff/cdm_top.toml --only lock,design,bench,coverage,mutants --out build/ci/so-function-cdm_top
step fourstate-rtl make fourstate-cdm_rx-rtl fourstate-cdm_top-rtl
step reset-crossings make reset-check reset-check-negative

# NETLISTS
step eq-cdm_rx make eq-cdm_rx
step eq-cdm_top make eq-cdm_top
step fourstate-netlist make fourstate-cdm_rx-netlist fourstate-cdm_top-netlist
step scan make scan-cdm_rx scan-cdm_top
step flat-timing make flat-timing
step handoff make handoff-check
step handoff-negative make handoff-check-negative

summary
