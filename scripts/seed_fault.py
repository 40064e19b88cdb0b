#!/usr/bin/env python3
"""Copy the RTL into a scratch folder with one seeded fault from a case file.

The case file (tests/cases/faults/*.txt) names the file, the bench run that
must fail on the fault, and one line to replace ('old' and 'new', each followed
by one space and the whole line). The old line must occur exactly once. The
script writes the copied file list to OUT/files.f and prints the run name.
"""
import argparse
import pathlib
import shutil
import sys


def read_case(path):
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, sep, value = line.partition(" ")
        if key not in ("file", "run", "old", "new") or not sep or key in fields:
            sys.exit(f"seed_fault: {path}:{number}: cannot read '{line}'")
        fields[key] = value
    missing = [key for key in ("file", "run", "old", "new") if key not in fields]
    if missing:
        sys.exit(f"seed_fault: {path}: no {', '.join(missing)}")
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    case = read_case(args.case)

    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree("rtl", args.out / "rtl")
    target = args.out / case["file"]
    if not target.is_file():
        sys.exit(f"seed_fault: {case['file']} is not a file of rtl/")
    lines = target.read_text().split("\n")
    hits = [i for i, line in enumerate(lines) if line == case["old"]]
    if len(hits) != 1:
        sys.exit(f"seed_fault: the old line occurs {len(hits)} times in {case['file']}, expected once")
    lines[hits[0]] = case["new"]
    target.write_text("\n".join(lines))

    files = [str(args.out / name) for name in pathlib.Path("rtl/files.f").read_text().split()
             if not name.startswith(("-", "+"))]
    (args.out / "files.f").write_text("\n".join(files) + "\n")
    print(case["run"])


if __name__ == "__main__":
    main()
