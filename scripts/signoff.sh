#!/bin/bash
# Whole sign-off of both levels with the release bars, which compare the figures
# with runs/signoff.csv, then the project's own checks, with a count.
set -u
cd "$(dirname "$0")/.."
STEP_LOGS=build/signoff-steps
source scripts/steps.sh
jobs=${SIGNOFF_JOBS:-8}

# SIGN-OFF
step signoff-cdm_rx signoff run signoff/cdm_rx.toml --release -j "$jobs"
step signoff-cdm_top signoff run signoff/cdm_top.toml --release -j "$jobs"
grep -h '^SIGNOFF' "$STEP_LOGS"/signoff-cdm_rx.log "$STEP_LOGS"/signoff-cdm_top.log

# PROJECT CHECKS
step size make size-cdm_rx size-cdm_top
step floorplan-cdm_top make floorplan-check-cdm_top
step feed-points make feed-points-check
step recommended-drc make recommended-drc-cdm_rx recommended-drc-cdm_top
step scan make scan-cdm_rx scan-cdm_top
step fourstate make fourstate
step flat-timing make flat-timing
step handoff make handoff-check
step reset-crossings make reset-check

summary
