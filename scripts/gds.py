# GDS stream of tcu

import argparse
import glob
import json
import os
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"gds: FAIL {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="tech.json of the technology set-up")
parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
parser.add_argument("--out", required=True, help="GDS to write")
parser.add_argument("--log", required=True)
parser.add_argument("--top", default="tcu")
args = parser.parse_args()
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
platform = os.path.join(flow_home, "platforms", "asap7")
for path in (args.tech, args.def_file):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
with open(args.tech) as file:
    lefs = json.load(file)["lef"]

# Write the KLayout technology beside the DEF
# The technology names its LEFs relative to the DEF's folder. Streamed from
# anywhere else, the GDS silently loses its vias.
folder = os.path.dirname(os.path.abspath(args.def_file))
technology = os.path.join(folder, "klayout.lyt")
print(f"gds: writing {technology}")
subprocess.run([sys.executable, os.path.join(flow_home, "util", "generate_klayout_tech.py"),
                "--template", os.path.join(platform, "KLayout", "asap7.lyt"), "--output", technology,
                "--lef-files", *lefs, "--reference-dir", folder], check=True)

# Collect the cell layouts of the Vt flavours in use
# The fakeregfile macros have no layout and stay empty cells.
layouts = []
for lef in lefs:
    match = re.fullmatch(r"asap7sc7p5t_28_(\w+?)_1x_(\d+)a?\.lef", os.path.basename(lef))
    if match:
        layouts += glob.glob(os.path.join(platform, "gds", f"asap7sc7p5t_28_{match.group(1)}_*.gds"))
if not layouts:
    fail("found no cell layouts for the LEFs in use")

# Stream the DEF and merge the cell layouts
print(f"gds: streaming {args.def_file} with {len(layouts)} cell layouts")
command = ["klayout", "-zz",
           "-rd", f"design_name={args.top}",
           "-rd", f"in_def={os.path.abspath(args.def_file)}",
           "-rd", f"in_files={' '.join(layouts)}",
           "-rd", "seal_file=",
           "-rd", f"out_file={os.path.abspath(args.out)}",
           "-rd", f"tech_file={technology}",
           "-rd", "layer_map=",
           "-r", os.path.join(flow_home, "util", "def2stream.py")]
environment = dict(os.environ, GDS_ALLOW_EMPTY="fakeregfile_.*")
try:
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=3600)
except FileNotFoundError:
    fail("klayout is not installed")
except subprocess.TimeoutExpired:
    fail("klayout ran over an hour")
with open(args.log, "w") as file:
    file.write(result.stdout)

# Judge the run by its log
# The platform's technology streams at 0.25 nm, finer than the DEF's 1 nm,
# so KLayout's warning about the DEF units is expected and harmless. Routing
# blockages have no mask layer, so the DEF's BLK shapes are dropped.
errors = [line for line in result.stdout.splitlines() if "ERROR" in line.upper()]
expected = ("GDS_ALLOW_EMPTY", "DEF UNITS does not match reader DBU", "purpose 'BLK' - layer is ignored")
warnings = [line for line in result.stdout.splitlines() if "warning" in line.lower()
            and not any(text in line for text in expected)]
for line in errors + warnings:
    print(f"gds: {line}")
if result.returncode != 0 or errors:
    fail(f"klayout exited with {result.returncode} and {len(errors)} errors, see {args.log}")
if warnings:
    fail(f"{len(warnings)} warnings, such as a LEF or via that was not found, see {args.log}")
if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
    fail(f"{args.out} was not written")
print(f"gds: wrote {args.out}, {os.path.getsize(args.out) / 1e6:.1f} MB")
