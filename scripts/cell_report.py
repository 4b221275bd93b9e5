#!/usr/bin/env python3
"""Cells of a level against its planned size, from the synthesis cell usage."""
import re
import sys

PLANNED = {"cdm_rx": 29000, "cdm_top": 20000}

level, usage_file = sys.argv[1], sys.argv[2]
cells = 0
flops = 0
area = 0.0
macro_area = 0.0
for line in open(usage_file):
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
    if not match:
        continue
    count, cell_area, name = int(match.group(1)), float(match.group(2)), match.group(3)
    if not name.startswith(("sg13g2_", "RM_IHPSG13")) and name != "cdm_rx":
        continue
    if name.startswith("RM_IHPSG13") or name == "cdm_rx":
        macro_area += cell_area
        continue
    cells += count
    area += cell_area
    if re.match(r"sg13g2_s?dfrbp", name):
        flops += count

planned = PLANNED[level]
scan_growth = flops * (63.504 - 48.9888)
print(f"{level}: {cells} cells against {planned} planned ({100.0 * cells / planned:.0f}%)")
print(f"  flip-flops {flops}, standard-cell area {area:.0f} um2, with scan {area + scan_growth:.0f} um2")
print(f"  macro area {macro_area:.0f} um2")
if cells <= planned * 1.10:
    sys.exit(0)
try:
    listed = any(line.split()[:1] == [f"size-{level}"] for line in open("signoff/pending"))
except FileNotFoundError:
    listed = False
print(("pending: " if listed else "FAIL: ") + f"{cells} cells is over 110% of {planned}")
sys.exit(0 if listed else 1)
