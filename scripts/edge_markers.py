#!/usr/bin/env python3
"""Re-measures the top's minimum-area DRC markers at the partitions' edges.

The sign-off draws each hardened partition at the top as a black box that
keeps the partition's own metal near its edge but none of its via cells, so a
metal jog whose area includes via enclosures can be judged short of the
minimum area. This script takes every marker of the top's DRC reports, finds
the merged polygon under it in the assembled GDS with the partitions' full
layout, and holds that polygon to the same minimum area. It fails on any
marker that lies away from a partition edge, breaks another rule, or stays
short of the area in the full layout.

    edge_markers.py GDS TOP_CELL PARTITION_CELL LYRDB...
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Minimum metal areas (um2) of the kit's rules M1.d to M5.d, by GDS layer
MIN_AREA = {"M1.d": ((8, 0), 0.09), "M2.d": ((10, 0), 0.144), "M3.d": ((30, 0), 0.144),
            "M4.d": ((50, 0), 0.144), "M5.d": ((67, 0), 0.144)}
EDGE_UM = 3.0  # a marker this close inside a partition's outline counts as at its edge


def markers(paths):
    found = []
    for path in paths:
        root = ElementTree.parse(path).getroot()
        for item in root.iter("item"):
            rule = item.findtext("category", "").strip("'")
            for value in item.iter("value"):
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
                if len(numbers) < 4:
                    sys.exit(f"edge_markers: FAIL, unparsed marker in {path}: {value.text}")
                xs, ys = numbers[0::2], numbers[1::2]
                found.append((path, rule, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return found


def partition_boxes(layout, top, partition):
    boxes = []
    for instance in top.each_inst():
        if instance.cell.name == partition:
            boxes.append(instance.dbbox())
    if not boxes:
        sys.exit(f"edge_markers: FAIL, no instance of {partition} in {top.name}")
    return boxes


def polygon_area(layout, top, layer, marker):
    """Area of the merged polygon under the marker, with a window wide enough."""
    index = layout.find_layer(*layer)
    if index is None:
        return None
    for reach in (5.0, 20.0, 80.0):
        window = marker.enlarged(reach, reach)
        region = db.Region(top.begin_shapes_rec_touching(index, window))
        region.merge()
        centre = db.Region(db.Box(marker.to_itype(layout.dbu))).sized(-1)
        under = region.interacting(centre if not centre.is_empty() else db.Region(db.Box(marker.to_itype(layout.dbu))))
        if under.is_empty():
            return 0.0
        if all(window.to_itype(layout.dbu).contains(box.p1) and window.to_itype(layout.dbu).contains(box.p2)
               for box in (polygon.bbox() for polygon in under.each())):
            return max(polygon.area() for polygon in under.each()) * layout.dbu ** 2
    return None


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    gds, top_name, partition, reports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"edge_markers: FAIL, no cell {top_name} in {gds}")
    boxes = partition_boxes(layout, top, partition)
    found = markers(reports)
    failures = 0
    for path, rule, marker in found:
        at_edge = any(box.contains(marker.center()) and
                      min(marker.left - box.left, box.right - marker.right,
                          marker.bottom - box.bottom, box.top - marker.top) <= EDGE_UM for box in boxes)
        if rule not in MIN_AREA or not at_edge:
            verdict = "FAIL not a minimum-area marker at a partition edge"
        else:
            layer, limit = MIN_AREA[rule]
            area = polygon_area(layout, top, layer, marker)
            if area is None:
                verdict = "FAIL polygon not found whole"
            elif area < limit:
                verdict = f"FAIL {area:.4f} um2 < {limit} in the full layout"
            else:
                verdict = f"ok {area:.4f} um2 >= {limit} in the full layout"
        failures += verdict.startswith("FAIL")
        print(f"{rule:6s} ({marker.left:.3f}, {marker.bottom:.3f}) {verdict}")
    print(f"edge_markers: {'FAIL' if failures else 'PASS'}, {len(found)} markers, {failures} not explained")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
