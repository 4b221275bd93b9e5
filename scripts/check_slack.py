#!/usr/bin/env python3
"""Judges a stage check report: every failed CHECK line, constraint that matched
nothing, unconstrained endpoint or router DRC marker fails, unless
signoff/pending lists it as flow-LEVEL-STAGE-CHECK (wildcards allowed)."""
import fnmatch
import re
import sys

level, report = sys.argv[1], sys.argv[2]
stage = re.search(r"check_(\w+)\.txt$", report).group(1)

pending = []
try:
    for line in open("signoff/pending"):
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            pending.append(words[0])
except FileNotFoundError:
    pass

failures = []
checks = 0
in_setup = False
unloaded = set()
for line in open(report):
    if line.startswith("unloaded_input "):
        unloaded.add(line.split()[1])
    elif line.startswith("CHECK "):
        in_setup = False
        checks += 1
        _, name, *value, verdict = line.split()
        if verdict == "FAIL":
            failures.append((name.split(":")[0], line.strip()))
    elif re.search(r"STA-0366|STA-0367|STA-0368|STA-0369| not found\.", line):
        failures.append(("sdc_unmatched", line.strip()))
    elif line.startswith("check_setup:"):
        in_setup = True
    elif in_setup and line.strip() and not line.startswith("["):
        # The warning's header counts nothing of its own: its items below it do.
        if line.strip() not in unloaded and not line.startswith("Warning: There are"):
            failures.append(("constrained", line.strip()))

# Router DRC report, for the routed stage
if len(sys.argv) > 3:
    markers = sum(1 for line in open(sys.argv[3]) if line.startswith("violation type"))
    checks += 1
    if markers:
        failures.append(("router_drc", f"CHECK router_drc {markers} FAIL"))

if checks == 0:
    print(f"{report}: no checks ran")
    sys.exit(1)

open_items = 0
for check, text in failures:
    key = f"flow-{level}-{stage}-{check}"
    listed = any(fnmatch.fnmatch(key, row) for row in pending)
    print(("pending " if listed else "FAIL    ") + text)
    open_items += not listed

print(f"{level} {stage}: {checks} checks, {len(failures)} misses, {open_items} not pending")
sys.exit(1 if open_items else 0)
