# Vt mix of the placed cells

import argparse
import os
import re
import sys
import tomllib
from collections import Counter

SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
SKIPPED_NAMES = re.compile(r"(TAPCELL|FILLER|DECAP)")


def fail(message):
    sys.exit(f"check_vt_mix: FAIL {message}")


def database_cells(path):
    """Masters and areas of the placed standard cells of a database."""
    try:
        import odb
    except ImportError:
        fail("a database needs openroad -python")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if database.getChip() is None:
        fail(f"{path} holds no design")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in SKIPPED_TYPES or SKIPPED_NAMES.match(master.getName()):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        cells.append((master.getName(), master.getWidth() * master.getHeight() / dbu ** 2))
    if unplaced:
        fail(f"{unplaced} standard cells of {path} are not placed")
    return cells


def netlist_cells(path):
    """Cell names of a flat gate netlist, without areas."""
    with open(path) as file:
        text = file.read()
    names = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, flags=re.M)
    return [(name, 0.0) for name in names
            if name not in ("module", "input", "output", "wire") and not name.startswith("fakeregfile")
            and not SKIPPED_NAMES.match(name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed database (.odb) or gate netlist (.v)")
    parser.add_argument("--classes", default="build/tech/vt_classes.txt")
    parser.add_argument("--limits", default="flow/check_limits.toml")
    args = parser.parse_args()
    for path in (args.design, args.classes, args.limits):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    with open(args.limits, "rb") as file:
        limit = tomllib.load(file)["vt"]["slvt_max_percent"]

    # Read the class of each cell
    classes = {}
    with open(args.classes) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{args.classes}:{number} is not 'cell class'")
            classes[fields[0]] = fields[1]
    print(f"check_vt_mix: {len(classes)} cells in {len(set(classes.values()))} Vt classes")

    # Count the cells
    if args.design.endswith(".odb"):
        cells = database_cells(args.design)
        what = "placed standard cells"
    else:
        cells = netlist_cells(args.design)
        what = "standard cells of the netlist"
    if not cells:
        fail(f"{args.design} has no standard cells")
    unknown = sorted({name for name, _ in cells if name not in classes})
    if unknown:
        fail(f"{len(unknown)} masters have no Vt class, for example {unknown[0]}")
    counts = Counter(classes[name] for name, _ in cells)
    areas = Counter()
    for name, area in cells:
        areas[classes[name]] += area
    total = len(cells)
    total_area = sum(areas.values())
    print(f"check_vt_mix: {total} {what} in {args.design}")
    print(f"check_vt_mix: {'class':<6} {'cells':>7} {'share':>7}" + (f" {'area um2':>10}" if total_area else ""))
    for vt in sorted(set(classes.values())):
        line = f"check_vt_mix: {vt:<6} {counts[vt]:>7} {100 * counts[vt] / total:>6.1f}%"
        if total_area:
            line += f" {areas[vt]:>10.1f}"
        print(line)

    # Judge the SLVT share
    share = 100 * counts["SLVT"] / total
    if share > limit:
        fail(f"SLVT is {share:.1f}% of the cells, above {limit:.0f}%")
    print(f"check_vt_mix: PASS, SLVT {share:.1f}% of the cells, limit {limit:.0f}%")


if __name__ == "__main__":
    main()
