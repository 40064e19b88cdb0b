#!/usr/bin/env python3
"""ASAP7 technology set-up"""

import argparse
import fnmatch
import glob
import gzip
import json
import os
import re
import sys
import tomllib


def fail(message):
    print(f"tech_setup: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def kit_file(kit, pattern):
    matches = sorted({os.path.realpath(path) for path in glob.glob(os.path.join(kit, pattern))})
    if len(matches) != 1:
        fail(f"{pattern}: expected one file in the kit, found {len(matches)}")
    return matches[0]


def read_dont_use(path):
    patterns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2:
                fail(f"{path}:{number}: a pattern needs a reason")
            patterns.append((fields[0], fields[1]))
    return patterns


# A cell group ends at the brace that closes it; strings and comments may
# hold braces, so they are matched as whole tokens.
LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\{|\}|\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.S)


def cut_cells(text, removed):
    """Return the Liberty text without the named cells, and the cells kept."""
    depth = 0
    pieces = []
    kept = []
    start = 0
    cut_from = None
    name = None
    for token in LIBERTY_TOKEN.finditer(text):
        lexeme = token.group(0)
        if lexeme == "{":
            depth += 1
        elif lexeme == "}":
            depth -= 1
            if depth == 1 and cut_from is not None:
                end = text.find("\n", token.end())
                end = len(text) if end < 0 else end + 1
                pieces.append(text[start:cut_from])
                start = end
                cut_from = None
        elif token.group(1) and depth == 1:
            name = token.group(1)
            if name in removed:
                cut_from = text.rfind("\n", 0, token.start()) + 1
            else:
                kept.append(name)
    if depth != 0:
        fail("unbalanced braces in a Liberty file")
    pieces.append(text[start:])
    return "".join(pieces), kept


def lef_macros(path):
    with open(path) as handle:
        return re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M)


def tcl_list(items):
    return " \\\n    ".join(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/tech.toml")
    parser.add_argument("--dont-use", default="flow/dont_use.txt")
    parser.add_argument("--rc-fit", default="flow/rc_fit.toml")
    parser.add_argument("--margins", default="flow/stage_margins.toml")
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    kit = os.path.expandvars(config["kit"])
    if "$" in kit or not os.path.isdir(kit):
        fail(f"kit not found: {kit}")
    print(f"tech_setup: kit {kit}")

    # Collect kit files
    cells = config["cells"]
    vt_suffix = cells["vt"]
    corners = list(config["corner"])
    tech_lef = kit_file(kit, config["tech_lef"])
    cell_lefs = [kit_file(kit, cells["lef"].format(suffix=suffix)) for suffix in vt_suffix.values()]
    macros = config["macros"]["names"]
    macro_lefs = [kit_file(kit, config["macros"]["lef"].format(name=name)) for name in macros]
    macro_libs = [kit_file(kit, config["macros"]["liberty"].format(name=name)) for name in macros]
    cell_libs = {
        corner: [kit_file(kit, cells["liberty"].format(family=family, vt=vt, corner=corner.upper()))
                 for vt in vt_suffix for family in cells["families"]]
        for corner in corners
    }

    # Expand the don't-use list
    patterns = read_dont_use(args.dont_use)
    kit_cells = set()
    for lef in glob.glob(os.path.join(kit, cells["lef"].format(suffix="*"))):
        kit_cells.update(lef_macros(lef))
    read_cells = set()
    for lef in cell_lefs:
        read_cells.update(lef_macros(lef))
    for pattern, _ in patterns:
        if not fnmatch.filter(kit_cells, pattern):
            fail(f"don't-use pattern {pattern} matches no cell of the kit")
    removed = {cell for cell in read_cells if any(fnmatch.fnmatchcase(cell, p) for p, _ in patterns)}
    print(f"tech_setup: {len(removed)} of {len(read_cells)} cells are don't-use")

    # Write the run-time Liberty
    lib_dir = os.path.join(args.out, "lib")
    os.makedirs(lib_dir, exist_ok=True)
    out_libs = {corner: [] for corner in corners}
    liberty_cells = set()
    for corner in corners:
        for source in cell_libs[corner]:
            name = os.path.basename(source).removesuffix(".gz")
            target = os.path.join(lib_dir, name)
            text, kept = cut_cells(read_text(source), removed)
            if not kept:
                fail(f"{name}: no cell left")
            with open(target, "w") as handle:
                handle.write(text)
            liberty_cells.update(kept)
            out_libs[corner].append(os.path.abspath(target))
            print(f"tech_setup: {name}: {len(kept)} cells")
    left = [cell for cell in liberty_cells if any(fnmatch.fnmatchcase(cell, p) for p, _ in patterns)]
    if left:
        fail(f"don't-use cells left in Liberty: {sorted(left)[:5]}")
    out_macro_libs = []
    for source in macro_libs:
        target = os.path.join(lib_dir, os.path.basename(source))
        with open(target, "w") as handle:
            handle.write(read_text(source))
        out_macro_libs.append(os.path.abspath(target))

    # Write the Vt classes
    classes = {}
    suffixes = sorted(vt_suffix.items(), key=lambda item: -len(item[1]))
    for cell in sorted(read_cells):
        for vt, suffix in suffixes:
            if cell.endswith("_" + suffix):
                classes[cell] = vt
                break
        else:
            fail(f"{cell}: no Vt suffix")
    vt_file = os.path.join(args.out, "vt_classes.txt")
    with open(vt_file, "w") as handle:
        for cell, vt in classes.items():
            handle.write(f"{cell} {vt}\n")
    counts = {vt: list(classes.values()).count(vt) for vt in vt_suffix}
    print(f"tech_setup: Vt classes {counts}")

    # Write the expanded don't-use list
    dont_use_file = os.path.join(args.out, "dont_use.txt")
    with open(dont_use_file, "w") as handle:
        for cell in sorted(removed):
            handle.write(cell + "\n")

    # Take the layers that extraction was fitted on
    rc = config["rc"]
    layers = dict(rc["layer"])
    vias = dict(rc["via"])
    wires = dict(rc["wire"])
    if os.path.isfile(args.rc_fit):
        with open(args.rc_fit, "rb") as handle:
            fitted = tomllib.load(handle)
        for layer, value in fitted["layer"].items():
            if layer not in layers:
                fail(f"{args.rc_fit}: unknown layer {layer}")
            layers[layer] = value
        vias.update(fitted["via"])
        wires.update(fitted["wire"])
        print(f"tech_setup: layer RC of {', '.join(fitted['layer'])} fitted on run {fitted['run']}")

    # Write the RC table
    for number in range(1, 10):
        if f"M{number}" not in layers:
            fail(f"no RC for layer M{number}")
    rc_file = os.path.join(args.out, "rc.tcl")
    with open(rc_file, "w") as handle:
        handle.write("# Layer and wire RC\n\n")
        for layer, (resistance, capacitance) in layers.items():
            handle.write(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n")
        handle.write("\n")
        for via, resistance in vias.items():
            handle.write(f"set_layer_rc -via {via} -resistance {resistance:.6g}\n")
        handle.write("\n")
        for kind, value in wires.items():
            if isinstance(value, str):
                if value not in layers:
                    fail(f"wire RC of {kind} names an unknown layer {value}")
                handle.write(f"set_wire_rc -{kind} -layer {value}\n")
            else:
                handle.write(f"set_wire_rc -{kind} -resistance {value[0]:.6g} -capacitance {value[1]:.6g}\n")

    # Write the stage margins
    with open(args.margins, "rb") as handle:
        margins = tomllib.load(handle)
    margin_file = os.path.join(args.out, "margins.tcl")
    with open(margin_file, "w") as handle:
        handle.write("# Stage margins in ps\n\n")
        for stage, settings in margins.items():
            handle.write(f"set margin({stage}) {settings['margin_ps']}\n")
            if "hold_margin_ps" in settings:
                handle.write(f"set margin(hold) {settings['hold_margin_ps']}\n")

    # Write the file list for the flow
    lefs = [tech_lef] + cell_lefs + macro_lefs
    setup = {
        "site": config["site"],
        "lef": lefs,
        "liberty": {corner: out_libs[corner] + out_macro_libs for corner in corners},
        "cell_liberty": out_libs,
        "macro_liberty": out_macro_libs,
        "macros": macros,
        "vt": list(vt_suffix),
        "vt_classes": os.path.abspath(vt_file),
        "dont_use": os.path.abspath(dont_use_file),
        "rc": os.path.abspath(rc_file),
    }
    with open(os.path.join(args.out, "tech.json"), "w") as handle:
        json.dump(setup, handle, indent=2)
        handle.write("\n")
    tcl_file = os.path.join(args.out, "tech.tcl")
    with open(tcl_file + ".tmp", "w") as handle:
        handle.write("# Technology files\n\n")
        handle.write(f"set tech(site) {config['site']}\n")
        handle.write(f"set tech(lef) [list \\\n    {tcl_list(lefs)}]\n")
        for corner in corners:
            handle.write(f"\n# {config['corner'][corner]['label']}\n")
            handle.write(f"set tech(liberty,{corner}) [list \\\n    {tcl_list(setup['liberty'][corner])}]\n")
            handle.write(f"set tech(cell_liberty,{corner}) [list \\\n    {tcl_list(out_libs[corner])}]\n")
        handle.write(f"\nset tech(macro_liberty) [list \\\n    {tcl_list(out_macro_libs)}]\n")
        handle.write(f"set tech(macros) [list {' '.join(macros)}]\n")
        handle.write(f"set tech(vt) [list {' '.join(vt_suffix)}]\n")
        handle.write(f"set tech(vt_classes) {setup['vt_classes']}\n")
        handle.write(f"set tech(dont_use) {setup['dont_use']}\n")
        handle.write(f"set tech(rc) {setup['rc']}\n")
        handle.write(f"set tech(margins) {os.path.abspath(margin_file)}\n")
    os.replace(tcl_file + ".tmp", tcl_file)
    print(f"tech_setup: wrote {tcl_file}")


if __name__ == "__main__":
    main()
