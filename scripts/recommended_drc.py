#!/usr/bin/env python3
"""Holds a GDS to the IHP SG13G2 kit's recommended DRC rules and fails on any marker.

The sign-off's drc check runs the kit's main and extra rules, not its
recommended ones (names ending in R, such as TM2.bR). The kit's deck holds those
in four tables: topmetal2, pad, mim and npnsubstratetie. This check

1. runs those four tables with the kit's run_drc.py, recommended rules on, and
   counts the markers of the recommended rules alone (the tables' other rules
   are main rules, left to the sign-off);
2. measures rule TM2.bR between two lines that are both wider than its width
   bound, with the bounds that the deck used. The deck writes the
   rule as a separation from the wide lines with shielding, and that reports a
   line of any width beside a wide one but not two wide lines side by side (as
   the cases in tests/cases/drc show), so this part adds those pairs.

    recommended_drc.py --gds FILE --top CELL --run-dir DIR

Exit 0 only when every table ran with its recommended rules enabled, both
parts read their results, and no recommended rule has a marker. A missing
result database or log, an unread item or a failed run is a failure.
"""
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TABLES = ("topmetal2", "pad", "mim", "npnsubstratetie")
# npn13G2.bR, npn13G2L.cR, Pad.fR_TM2, TM2.bR, MIM.gR: the rule's letter ends in R
RECOMMENDED = re.compile(r"^[A-Za-z0-9]+\.[a-z]+R(_[A-Za-z0-9]+)?$")
TOPMETAL2 = (134, 0)
SHOWN = 3


def fail(message):
    print("RECOMMENDED DRC FAIL: " + message)
    sys.exit(1)


def deck_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    if not os.path.isfile(os.path.join(path, "run_drc.py")):
        fail("no run_drc.py in " + path)
    return path


# PART 1: THE KIT'S DECK
def run_deck(gds, top, run_dir):
    command = [sys.executable, os.path.join(deck_dir(), "run_drc.py"),
               "--path=" + os.path.abspath(gds), "--topcell=" + top,
               "--run_dir=" + os.path.abspath(run_dir), "--mp=%d" % len(TABLES)]
    command += ["--table=" + table for table in TABLES]
    with open(os.path.join(run_dir, "run_drc.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    # run_drc.py's exit status also reflects markers, so the logs and the result
    # database decide, not the status.
    for table in TABLES:
        logs = glob.glob(os.path.join(run_dir, "*_%s.log" % table))
        if len(logs) != 1:
            fail("no log of table %s in %s" % (table, run_dir))
        text = open(logs[0], errors="replace").read()
        if "tables selected: %s" % table not in text:
            fail("%s does not say that table %s ran" % (logs[0], table))
        if "RECOMMENDED enabled: true" not in text:
            fail("%s does not say that the recommended rules were enabled" % logs[0])
        for word in ("ERROR", "Traceback"):
            if word in text:
                fail("%s holds '%s'" % (logs[0], word))
    return status


def read_database(run_dir):
    databases = glob.glob(os.path.join(run_dir, "*_full.lyrdb"))
    if len(databases) != 1:
        fail("expected one merged result database in %s, found %d" % (run_dir, len(databases)))
    root = ElementTree.parse(databases[0]).getroot()
    rules = [(category.findtext("name") or "").strip("'") for category in root.iter("category")]
    if not rules:
        fail("the result database lists no rule")
    markers = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if not rule or not values:
            fail("an item without rule or place in " + databases[0])
        markers.setdefault(rule, []).append(centre_of_text(values[0]))
    judged = sorted(rule for rule in set(rules) | set(markers) if RECOMMENDED.match(rule))
    if "TM2.bR" not in judged:
        fail("rule TM2.bR is not in " + databases[0])
    return databases[0], {rule: markers.get(rule, []) for rule in judged}


def centre_of_text(value):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
    if len(numbers) < 4:
        fail("an item whose place can't be read: " + value)
    xs, ys = numbers[0::2], numbers[1::2]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


# PART 2: TM2.bR BETWEEN TWO WIDE LINES
def rule_values(run_dir):
    # The values that the deck used: the file that run_drc.py names in its log,
    # with the deck's default file for any value that file lacks.
    log = open(os.path.join(run_dir, "run_drc.log"), errors="replace").read()
    chosen = re.search(r"Using DRC JSON file: (\S+)", log)
    if not chosen:
        fail("run_drc.py's log does not name its rule values file")
    keys = ("TM2_bR", "TM2_bR_w", "TM2_bR_cr")
    paths = [chosen.group(1), os.path.join(deck_dir(), "rule_decks", "sg13g2_tech_default.json")]
    values = {}
    for path in paths:
        try:
            rules = json.load(open(path))["drc_rules"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail("can't read rule values from %s: %s" % (path, error))
        for key in keys:
            if key not in values and key in rules:
                values[key] = float(rules[key])
    if len(values) != len(keys):
        fail("rule TM2.bR's values are not in " + " or ".join(paths))
    return tuple(values[key] for key in keys)


def wide_pairs(gds, top, run_dir):
    space, width, run = rule_values(run_dir)
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        fail("no cell %s in %s" % (top, gds))
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        return space, width, run, []
    dbu = layout.dbu
    metal = db.Region(cell.begin_shapes_rec(layer))
    metal.merge()
    half = int(round(width / 2 / dbu))
    wide = metal.sized(-half).sized(half)     # the parts wider than the bound
    pairs = wide.space_check(int(round(space / dbu)), False, db.Region.Euclidian, None,
                             int(round(run / dbu)) + 1, None)
    centres = []
    for pair in pairs.each():
        box = pair.bbox()
        centres.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu))
    return space, width, run, sorted(centres, key=lambda point: (point[1], point[0]))


def places(found):
    text = ", ".join("(%.2f, %.2f)" % point for point in found[:SHOWN])
    if len(found) > SHOWN:
        text += " and %d more" % (len(found) - SHOWN)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run-dir", required=True)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        fail("no GDS " + args.gds)
    if os.path.isdir(args.run_dir):
        shutil.rmtree(args.run_dir)
    os.makedirs(args.run_dir)

    status = run_deck(args.gds, args.top, args.run_dir)
    database, markers = read_database(args.run_dir)
    space, width, run, pairs = wide_pairs(args.gds, args.top, args.run_dir)

    total = 0
    print("recommended rules of the kit's deck (%s, exit status %d):" % (database, status))
    for rule, found in markers.items():
        total += len(found)
        print("  %-14s %d%s" % (rule, len(found), " at " + places(found) if found else ""))
    print("TM2.bR between two lines wider than %.1f um, run over %.1f um, space under %.1f um:"
          % (width, run, space))
    print("  %-14s %d%s" % ("TM2.bR", len(pairs), " at " + places(pairs) if pairs else ""))
    total += len(pairs)
    if total:
        fail("%d markers of recommended rules in %s" % (total, args.gds))
    print("RECOMMENDED DRC PASS")


if __name__ == "__main__":
    main()
