# Layer RC and slack against OpenRCX

import argparse
import os
import re
import sys
import tomllib
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layer_rc  # noqa: E402


def fail(message):
    sys.exit(f"check_rc_correlation: FAIL {message}")


parser = argparse.ArgumentParser()
parser.add_argument("routed", help="routed database that still holds its global routing guides")
parser.add_argument("--setup", default="flow/timing.tcl", help="Tcl that reads Liberty, constraints and layer RC")
parser.add_argument("--rc", nargs="+", default=["build/tech/rc.tcl"], help="layer RC files, later ones win")
parser.add_argument("--rules", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/rcx_patterns.rules"))
parser.add_argument("--limits", default="flow/check_limits.toml")
parser.add_argument("--spef", default="build/checks/rc/extracted.spef")
args = parser.parse_args()
for path in [args.routed, args.setup, args.rules, args.limits] + args.rc:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
with open(args.limits, "rb") as file:
    limits = tomllib.load(file)["rc"]

# Read the layer capacitance of the estimate
capacitance = {}
for path in args.rc:
    with open(path) as file:
        for line in file:
            layer = re.search(r"^\s*set_layer_rc\b.*-layer\s+(\S+)", line)
            value = re.search(r"-capacitance\s+(\S+)", line)
            if layer and value:
                capacitance[layer.group(1)] = float(value.group(1))
missing = [layer for layer in limits["layers"] if layer not in capacitance]
if missing:
    fail(f"no layer capacitance for {', '.join(missing)} in {' '.join(args.rc)}")

tech = Tech()
design = Design(tech)
design.readDb(args.routed)
block = design.getBlock()


def tcl(command):
    try:
        return design.evalTclString(command)
    except Exception as error:
        fail(f"'{command}' failed: {error}")


# Load the timing set-up with a built clock tree
print(f"check_rc_correlation: loading {args.routed}")
tcl("set_thread_count 4")
tcl("set ::clock_tree_built 1")
tcl(f"source {args.setup}")
for path in args.rc:
    tcl(f"source {path}")
if tcl("grt::have_routes") != "1":
    fail(f"{args.routed} holds no global routing guides")


def worst_slack():
    value = tcl("sta::worst_slack_cmd max")
    try:
        slack = float(value) * 1e12
    except ValueError:
        fail(f"cannot read the worst slack '{value}'")
    if not abs(slack) < 1e6:
        fail("no constrained setup path")
    return slack


# Time with global route parasitics
tcl("estimate_parasitics -global_routing")
global_slack = worst_slack()
print(f"check_rc_correlation: worst setup slack at global route {global_slack:.1f} ps")

# Extract, and attribute each segment's capacitance to its layer
# Extract without merging segments, so that each segment lies on one layer
tcl("define_process_corner -ext_model_index 0 rcx")
tcl(f"extract_parasitics -max_res 0 -ext_model_file {args.rules}")
os.makedirs(os.path.dirname(args.spef), exist_ok=True)
tcl(f"write_spef {args.spef}")
tcl(f"read_spef {args.spef}")
extracted_slack = worst_slack()
print(f"check_rc_correlation: worst setup slack extracted {extracted_slack:.1f} ps")

measured = layer_rc.measure(block)
extracted = {layer: measured.capacitance(layer) for layer in measured.total}
length = {layer: measured.total_length(layer) for layer in measured.total}
if not extracted:
    fail("extraction gave no segments")

# Compare by layer
limit = limits["capacitance_max_error_percent"]
misses = []
print(f"check_rc_correlation: {'layer':<6} {'length um':>10} {'estimated fF':>13} {'extracted fF':>13} {'error %':>8}")
for layer in limits["layers"]:
    estimate = capacitance[layer] * length.get(layer, 0)
    if extracted.get(layer, 0) <= 0:
        misses.append(f"{layer} has no extracted wire")
        print(f"check_rc_correlation: {layer:<6} {length.get(layer, 0):>10.1f} {estimate:>13.1f} {'none':>13}")
        continue
    error = 100 * (estimate - extracted[layer]) / extracted[layer]
    print(f"check_rc_correlation: {layer:<6} {length[layer]:>10.1f} {estimate:>13.1f} "
          f"{extracted[layer]:>13.1f} {error:>+8.1f}")
    if abs(error) > limit:
        misses.append(f"{layer} estimate is {error:+.1f}% off extraction, limit {limit:.0f}%")
difference = global_slack - extracted_slack
print(f"check_rc_correlation: slack at global route is {difference:+.1f} ps from extracted")
if abs(difference) > limits["global_route_slack_max_error_ps"]:
    misses.append(f"slack at global route is {difference:+.1f} ps from extracted, "
                  f"limit {limits['global_route_slack_max_error_ps']:.0f} ps")
for miss in misses:
    print(f"check_rc_correlation: FAIL {miss}")
if misses:
    fail(f"{len(misses)} misses")
print("check_rc_correlation: PASS")
