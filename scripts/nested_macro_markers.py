#!/usr/bin/env python3
"""Whether every marker of one rule in the top's sign-off drc lies on a memory inside a partition.

The partitions' own drc draws their memories (black boxes with no layout) as their LEF pins. At the
top the memories inside the partitions' GDS stay empty, so each grid via on a memory's M4 supply pin
stands alone. This check stands in where that is the only cause of the rule's markers: it fails on a
marker that lies on no partition's memory, and when it can read no marker at all.

usage: nested_macro_markers.py VIOLATIONS RULE TOP_DEF LEVEL_DEF... [--lef DIR]
"""
import argparse
import pathlib
import re
import sys

TOLERANCE_UM = 0.1
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """(design, die size in um, components as name: (master, x, y, orientation) in um)."""
    text = pathlib.Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    size = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = {}
    for line in section.splitlines():
        if match := COMPONENT.match(line):
            name, master, x, y, orientation = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orientation)
    return design, size, components


def place(box, size, x, y, orientation):
    """A box in a cell's frame placed at (x, y) with a DEF orientation, the cell's outline being size."""
    (x0, y0, x1, y1), (width, height) = box, size
    flips = {
        "N": lambda a, b: (a, b), "FS": lambda a, b: (a, height - b),
        "FN": lambda a, b: (width - a, b), "S": lambda a, b: (width - a, height - b),
    }
    if orientation not in flips:
        raise SystemExit(f"nested_macro_markers: FAIL, orientation {orientation} is not handled")
    (ax, ay), (bx, by) = flips[orientation](x0, y0), flips[orientation](x1, y1)
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def lef_size(folder, master):
    path = pathlib.Path(folder) / f"{master}.lef"
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text()) if path.is_file() else None
    if not match:
        raise SystemExit(f"nested_macro_markers: FAIL, no SIZE of {master} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations")
    parser.add_argument("rule")
    parser.add_argument("top_def")
    parser.add_argument("level_defs", nargs="+")
    parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef")
    args = parser.parse_args()

    levels = {}
    for path in args.level_defs:
        design, size, components = read_def(path)
        memories = [(master, x, y, o) for master, x, y, o in components.values() if master.startswith("fake")]
        levels[design] = (size, memories)
    _, _, top = read_def(args.top_def)
    boxes = []
    for name, (master, x, y, orientation) in top.items():
        if master not in levels:
            continue
        size, memories = levels[master]
        for memory, mx, my, mo in memories:
            width, height = lef_size(args.lef, memory)
            inner = place((0, 0, width, height), (width, height), mx, my, mo)
            boxes.append((f"{name}/{memory}", place(inner, size, x, y, orientation)))
    if not boxes:
        raise SystemExit("nested_macro_markers: FAIL, no memory inside a placed partition")

    markers, outside = 0, []
    for line in pathlib.Path(args.violations).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"nested_macro_markers: FAIL, unread line: {line}")
        if fields[0] != args.rule:
            continue
        markers += 1
        x0, y0, x1, y1 = map(float, fields[1:])
        if not any(b[0] - TOLERANCE_UM <= x0 and x1 <= b[2] + TOLERANCE_UM and b[1] - TOLERANCE_UM <= y0
                   and y1 <= b[3] + TOLERANCE_UM for _, b in boxes):
            outside.append(line)
    if markers == 0:
        raise SystemExit(f"nested_macro_markers: FAIL, no marker of {args.rule} in {args.violations}")
    for line in outside[:10]:
        print(f"on no partition's memory: {line}")
    print(f"nested_macro_markers: {markers} markers of {args.rule}, {markers - len(outside)} on the "
          f"{len(boxes)} memories inside the partitions, {len(outside)} elsewhere")
    print(f"nested_macro_markers: {'PASS' if not outside else 'FAIL'}")
    return 0 if not outside else 1


if __name__ == "__main__":
    sys.exit(main())
