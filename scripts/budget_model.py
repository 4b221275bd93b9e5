#!/usr/bin/env python3
"""Budget timing model of the partition: its timing view with every port check
and clock-to-output arc replaced by the port budget of the func mode.

usage: budget_model.py VIEW.lib CONFIG.toml ARRIVAL_FILE PERIOD SETUP_UNCERTAINTY HOLD_UNCERTAINTY OUT.lib

The budgets count from the mean clock arrival at the partition's registers
(ARRIVAL_FILE, written by the view's session). Seen from the partition's clock
pin, an input must then arrive between arrival + minimum and arrival + maximum,
and an output changes between arrival + period - setup uncertainty - maximum
and arrival + hold uncertainty - minimum. The top's own checks add the
uncertainty again, so the model takes it off.
"""
import fnmatch
import re
import sys
import tomllib

view_path, config_path, arrival_path, period, setup_uncertainty, hold_uncertainty, out_path = sys.argv[1:8]
period = float(period)
setup_uncertainty = float(setup_uncertainty)
hold_uncertainty = float(hold_uncertainty)

arrival_text = open(arrival_path).read().split()
if len(arrival_text) != 1:
    sys.exit(f"budget_model: {arrival_path} does not hold one number")
arrival = float(arrival_text[0])

# BUDGETS
# Entries of the func mode in file order, so that a later, narrower entry wins.
config = tomllib.load(open(config_path, "rb"))
entries = [entry for entry in config.get("timing", {}).get("port", []) if "func" in entry.get("modes", [])]
if not entries:
    sys.exit(f"budget_model: no func port budgets in {config_path}")


def budget(pin, kind):
    base = pin.split("[")[0]
    found = None
    for entry in entries:
        if kind in entry and any(fnmatch.fnmatchcase(pin, name) or fnmatch.fnmatchcase(base, name) for name in entry["name"]):
            found = entry[kind]
    if found is None:
        sys.exit(f"budget_model: no {kind} budget for {pin}")
    return found


def scalar(name, value):
    return [f"        {name}(scalar) {{\n", f'          values("{value:.5f}");\n', "        }\n"]


# MODEL
lines = open(view_path).readlines()
out = []
pin = None
direction = None
timing = None
counts = {"setup": 0, "hold": 0, "late": 0, "early": 0}
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
    if match:
        pin = match.group(1)
        direction = None
    match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
    if match:
        direction = match.group(1)
    if re.match(r"\s*timing\(\)\s*\{", line):
        timing = {"type": None, "early": False}
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            if depth == 0:
                break
            index += 1
        text = "".join(group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", text)
        kind = kind.group(1) if kind else None
        early = "sdf_cond" in text
        table = None
        if kind == "setup_rising" and direction == "input":
            table = ("constraint", period - setup_uncertainty - arrival - budget(pin, "input_ns")[1])
            counts["setup"] += 1
        elif kind == "hold_rising" and direction == "input":
            table = ("constraint", arrival + budget(pin, "input_ns")[0] - hold_uncertainty)
            counts["hold"] += 1
        elif kind == "rising_edge" and direction == "output":
            low, high = budget(pin, "output_ns")
            if early:
                table = ("cell", arrival + hold_uncertainty - low)
                counts["early"] += 1
            else:
                table = ("cell", arrival + period - setup_uncertainty - high)
                counts["late"] += 1
        if table is None:
            out.extend(group)
        else:
            prefix, value = table
            names = ("rise_constraint", "fall_constraint") if prefix == "constraint" else ("cell_rise", "cell_fall")
            kept = []
            skip = 0
            for group_line in group:
                if skip:
                    skip += group_line.count("{") - group_line.count("}")
                    continue
                if any(re.match(rf"\s*{name}\(", group_line) for name in names):
                    skip = group_line.count("{") - group_line.count("}")
                    if skip == 0:
                        continue
                    continue
                kept.append(group_line)
            body = []
            for name in names:
                body.extend(scalar(name, value))
            out.extend(kept[:-1] + body + kept[-1:])
        index += 1
        continue
    if re.match(r"\s*library\s*\(", line):
        line = re.sub(r"library\s*\((\w+)\)", r"library (\1_budget)", line)
    out.append(line)
    index += 1

if not counts["setup"] or not counts["late"] or counts["setup"] != counts["hold"] or counts["late"] != counts["early"]:
    sys.exit(f"budget_model: unexpected arcs in {view_path}: {counts}")
open(out_path, "w").writelines(out)
print(f"budget model {out_path}: mean clock arrival {arrival:.3f} ns, "
      f"{counts['setup']} input checks, {counts['late']} output arcs")
