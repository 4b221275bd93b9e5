#!/usr/bin/env python3
import argparse
import re
import sys

# The top's plan of 26,400 is corrected once for release 2.0's estimator, by
# the 2,069 cells that its first synthesis added to release 1.0's 26,478.
PLAN = {"cdm_rx": 37200, "cdm_top": 28470}
BAND = 0.10

# Scan twin areas less the plain flop's, as the scan swap after the floorplan makes them
SCAN_GROWTH = {
    "sg13g2_dfrbpq_1": 63.504 - 48.9888,
    "sg13g2_dfrbpq_2": 72.576 - 50.8032,
    "sg13g2_dfrbp_1": 68.9472 - 52.6176,
    "sg13g2_dfrbp_2": 72.576 - 54.432,
}
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
WRAPPER = re.compile(r"cdm_(clkgate|sync2|rst_sync|sram_\w+)$")

SECTION = re.compile(r"=== (.+) ===$")
TOTAL = re.compile(r"(\d+)\s+([\d.]+)\s+cells$")
CELL = re.compile(r"(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULES = re.compile(r"(\d+)\s+-\s+submodules$")
SUBMODULE = re.compile(r"(\d+)\s+-\s+(\S+)$")
PORTS = re.compile(r"\d+\s+-\s+ports?( bits)?$")
CHIP_AREA = re.compile(r"Chip area for (top )?module '\\?(.+)': ([\d.]+)$")
SEQUENTIAL = re.compile(r"of which used for sequential elements: [\d.]+ \([\d.]+%\)$")


class Unreadable(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.submodules = {}
        self.declared_submodules = 0
        self.total = None
        self.chip_area = None

    def standard(self):
        """Own standard cells: count, flops, area, area with scan flops."""
        count = flops = 0
        area = scan = 0.0
        for name, (number, cell_area) in self.cells.items():
            if not name.startswith("sg13g2_"):
                continue
            count += number
            area += cell_area
            if FLOP.match(name):
                flops += number
            scan += number * SCAN_GROWTH.get(name, 0.0)
        return count, flops, area, area + scan

    def blocks(self):
        """Own macros and partition boxes: count and area."""
        number = sum(n for name, (n, _) in self.cells.items() if not name.startswith("sg13g2_"))
        area = sum(a for name, (_, a) in self.cells.items() if not name.startswith("sg13g2_"))
        return number, area


def read_usage(path):
    """Every section of a cell usage report, by module name. Any other line fails."""
    modules = {}
    module = None
    in_submodules = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        match = SECTION.match(text)
        if match:
            module = modules.setdefault(match.group(1), Module(match.group(1)))
            in_submodules = False
            continue
        if module is None:
            raise Unreadable(f"{path}:{number}: line before the first section: {text}")
        if PORTS.match(text) or SEQUENTIAL.match(text):
            continue
        match = TOTAL.match(text)
        if match:
            module.total = (int(match.group(1)), float(match.group(2)))
            continue
        match = SUBMODULES.match(text)
        if match:
            in_submodules = True
            module.declared_submodules = int(match.group(1))
            continue
        match = SUBMODULE.match(text)
        if match and in_submodules:
            module.submodules[match.group(2)] = int(match.group(1))
            continue
        match = CELL.match(text)
        if match:
            module.cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
            continue
        match = CHIP_AREA.match(text)
        if match:
            module.chip_area = float(match.group(3))
            continue
        raise Unreadable(f"{path}:{number}: unparsed line: {text}")

    # Each section's cell lines must add up to its own total
    for module in modules.values():
        if module.total is None:
            raise Unreadable(f"{path}: section {module.name} has no total line")
        count = sum(n for n, _ in module.cells.values())
        area = sum(a for _, a in module.cells.values())
        if count != module.total[0] or abs(area - module.total[1]) > 0.001 * len(module.cells) + 0.01:
            raise Unreadable(f"{path}: section {module.name} lists {count} cells of {area:.3f} um2, "
                             f"its total says {module.total[0]} of {module.total[1]:.3f}")
        if module.chip_area is not None and abs(module.chip_area - module.total[1]) > 0.01:
            raise Unreadable(f"{path}: section {module.name} gives two areas")
        if sum(module.submodules.values()) != module.declared_submodules:
            raise Unreadable(f"{path}: section {module.name} lists other submodules than it counts")
    if not modules:
        raise Unreadable(f"{path}: no section")
    return modules


def check_level(level, path):
    modules = read_usage(path)
    if list(modules) != [level]:
        found = ", ".join(modules) if len(modules) < 4 else f"{len(modules)} sections"
        raise Unreadable(f"{path}: expected one flat section {level}, found {found}")
    module = modules[level]
    if module.submodules:
        raise Unreadable(f"{path}: {level} is not flat")
    cells, flops, area, scan_area = module.standard()
    blocks, block_area = module.blocks()
    plan = PLAN[level]
    ratio = cells / plan
    print(f"{level}: {cells:,} cells against the plan of {plan:,} ({100 * ratio:.1f}%, "
          f"band {plan * (1 - BAND):,.0f} to {plan * (1 + BAND):,.0f})")
    print(f"  flip-flops {flops:,}, standard-cell area {area:,.0f} um2, "
          f"{scan_area:,.0f} um2 with scan flip-flops")
    print(f"  macros and partitions {blocks}, area {block_area:,.0f} um2")
    if abs(ratio - 1) > BAND:
        print(f"FAIL: {level} has {cells:,} cells, {100 * ratio:.1f}% of its plan, "
              f"outside {100 * (1 - BAND):.0f}% to {100 * (1 + BAND):.0f}%")
        return False
    print(f"PASS: {level} within {100 * BAND:.0f}% of its plan")
    return True


def read_instances(path):
    """Instances of each module in a hierarchical netlist, as (module, instance name)."""
    instances = {}
    module = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        match = re.match(r"module\s+(\S+?)\s*\(", line)
        if match:
            module = instances.setdefault(match.group(1), [])
            continue
        match = re.match(r"\s+(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\($", line)
        if match and module is not None:
            module.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def base_name(module):
    return re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", module)


def rolled(modules, name, memo):
    """Cells, flops, area, area with scan and macros of a module and everything below it."""
    if name not in memo:
        if name not in modules:
            raise Unreadable(f"module {name} has no section in the cell usage")
        cells, flops, area, scan_area = modules[name].standard()
        blocks = modules[name].blocks()[0]
        for child, count in modules[name].submodules.items():
            below = rolled(modules, child, memo)
            cells += count * below[0]
            flops += count * below[1]
            area += count * below[2]
            scan_area += count * below[3]
            blocks += count * below[4]
        memo[name] = (cells, flops, area, scan_area, blocks)
    return memo[name]


def unit_rows(level, directory, kind):
    """Rows of every instance below the level that is not a wrapper, by path."""
    modules = read_usage(f"{directory}/units_{kind}.txt")
    instances = read_instances(f"{directory}/units_{kind}.v")
    memo = {}
    rows = []

    def walk(module, path, depth):
        for child, name in sorted(instances.get(module, []), key=lambda instance: instance[1]):
            if child not in modules or WRAPPER.match(base_name(child)):
                continue
            child_path = f"{path}/{name}" if path else name
            rows.append((child_path, depth, base_name(child)) + rolled(modules, child, memo)
                        + (modules[child].standard()[0],))
            walk(child, child_path, depth + 1)

    walk(level, "", 0)
    total = rolled(modules, level, memo)
    listed = modules.get("design hierarchy")
    if listed is None or listed.total[0] != total[0] + total[4]:
        raise Unreadable(f"{directory}/units_{kind}.txt: its units do not add up to its design total")
    return total, modules[level].standard()[0], rows


def report_units(level, directory, flat_path):
    flat = read_usage(flat_path)[level].standard()
    grouped, grouped_own, rows = unit_rows(level, directory, "grouped")
    bounded, _, bounded_rows = unit_rows(level, directory, "bounded")
    bounded_cells = {row[0]: row[3] for row in bounded_rows}
    print()
    print(f"{level} totals: flat {flat[0]:,} cells, grouped {grouped[0]:,} "
          f"(+{grouped[0] - flat[0]:,} at unit borders), bounded {bounded[0]:,} "
          f"(+{100 * (bounded[0] / flat[0] - 1):.1f}%)")
    print()
    header = f"{'instance':<44} {'module':<20} {'cells':>7} {'own':>7} {'bounded':>8} {'flops':>6} {'area um2':>9} {'w/ scan':>9} {'macros':>6}"
    print(header)
    print("-" * len(header))
    for path, depth, module, cells, flops, area, scan_area, blocks, own in rows:
        name = "  " * depth + path.rsplit("/", 1)[-1]
        other = bounded_cells.get(path)
        other_text = f"{other:,}" if other is not None else "-"
        print(f"{name:<44} {module:<20} {cells:>7,} {own:>7,} {other_text:>8} {flops:>6,} "
              f"{area:>9,.0f} {scan_area:>9,.0f} {blocks:>6}")
    print(f"{'(' + level + ' own logic)':<44} {'':<20} {grouped_own:>7,} {grouped_own:>7,} {'':>8}")
    print(f"{'total':<44} {'':<20} {grouped[0]:>7,} {'':>7} {bounded[0]:>8,} {grouped[1]:>6,} "
          f"{grouped[2]:>9,.0f} {grouped[3]:>9,.0f} {grouped[4]:>6}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PLAN))
    parser.add_argument("usage", help="flat cell usage of the level")
    parser.add_argument("--units", metavar="DIR",
                        help="also list each unit, from the grouped and bounded runs in DIR")
    args = parser.parse_args()
    try:
        passed = check_level(args.level, args.usage)
        if args.units:
            report_units(args.level, args.units, args.usage)
    except Unreadable as error:
        print(f"FAIL: cannot read the cell usage: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
