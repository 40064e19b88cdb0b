# Layer RC fitted to OpenRCX

# Method: extract the routed database with the kit's rules, one resistor
# segment a wire shape (-max_res 0), and divide each layer's resistance and
# capacitance (coupling included) by the centre-line length of its wires.
# Each via layer's resistance is the mean over its cuts. The wire estimates
# before routing are the least-squares slopes of each net's routed resistance
# and capacitance against its Steiner length at placement, for signal and
# clock nets apart, so that they carry the router's detours and choice of
# layers, and long nets, whose delay matters, weigh most.

import argparse
import os
import sys
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layer_rc  # noqa: E402


def fail(message):
    sys.exit(f"fit_layer_rc: FAIL {message}")


parser = argparse.ArgumentParser()
parser.add_argument("routed", help="routed database")
parser.add_argument("--run", required=True, help="name of the run that made the database")
parser.add_argument("--setup", default="flow/timing.tcl")
parser.add_argument("--rules", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/rcx_patterns.rules"))
parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7")
parser.add_argument("--out", default="flow/rc_fit.toml")
args = parser.parse_args()
for path in (args.routed, args.setup, args.rules):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
layers = args.layers.split()

tech = Tech()
design = Design(tech)
design.readDb(args.routed)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    try:
        return design.evalTclString(command)
    except Exception as error:
        fail(f"'{command}' failed: {error}")


# Measure each net's Steiner length
# With 1 fF/um and no resistance, a net's estimated wire capacitance is its
# length in um.
print(f"fit_layer_rc: Steiner lengths of {args.routed}")
tcl(f"set_thread_count {os.environ.get('THREADS', '4')}")
tcl("set ::clock_tree_built 1")
tcl(f"source {args.setup}")
tcl("set_wire_rc -signal -resistance 0 -capacitance 1")
tcl("set_wire_rc -clock -resistance 0 -capacitance 1")
tcl("estimate_parasitics -placement")
steiner = {}
listing = tcl("""set scene [sta::find_scene ss]
set lengths {}
foreach net [get_nets *] {
    lappend lengths "[get_full_name $net] [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]"
}
join $lengths "\n"
""")
for line in listing.splitlines():
    name, value = line.rsplit(" ", 1)
    steiner[name.replace("\\", "")] = float(value)
if not steiner:
    fail("no Steiner lengths")

# Extract
print(f"fit_layer_rc: extracting {args.routed}")
tcl("define_process_corner -ext_model_index 0 rcx")
tcl(f"extract_parasitics -max_res 0 -ext_model_file {args.rules}")

# Sum by layer and by net kind
measured = layer_rc.measure(block)
nets = len(measured.nets["signal"]) + len(measured.nets["clock"])
if nets == 0:
    fail("no routed net")

# Fit each layer
# Resistance in kohm/um and capacitance in fF/um, as the Liberty units
fit = {}
print(f"fit_layer_rc: {nets} routed nets")
print(f"fit_layer_rc: {'layer':<6} {'length um':>10} {'C fF':>10} {'R kohm/um':>10} {'C fF/um':>9}")
for layer in layers:
    total = measured.total_length(layer)
    if total <= 0 or measured.capacitance(layer) <= 0:
        fail(f"{layer} has no extracted wire")
    r = measured.resistance[layer] / 1000.0 / total
    c = measured.capacitance(layer) / total
    fit[layer] = (r, c)
    print(f"fit_layer_rc: {layer:<6} {total:>10.1f} {measured.capacitance(layer):>10.1f} {r:>10.4g} {c:>9.4g}")
vias = {}
for cut in sorted(measured.via_count):
    vias[cut] = measured.via_resistance[cut] / 1000.0 / measured.via_count[cut]
    print(f"fit_layer_rc: {cut:<6} {measured.via_count[cut]:>10} cuts, {vias[cut]:.4g} kohm a cut")

# Fit the wire estimates
wire = {}
for kind in ("signal", "clock"):
    samples = [(steiner[name.replace("\\", "")], resistance, capacitance)
               for name, _, resistance, capacitance in measured.nets[kind] if name.replace("\\", "") in steiner]
    if len(samples) < len(measured.nets[kind]) * 0.99:
        fail(f"only {len(samples)} of {len(measured.nets[kind])} routed {kind} nets have a Steiner length")
    routed = sum(length for _, length, _, _ in measured.nets[kind])
    estimated = sum(length for length, _, _ in samples)
    print(f"fit_layer_rc: {kind} nets routed {routed:.0f} um over {estimated:.0f} um of Steiner trees")
    square = sum(length * length for length, _, _ in samples)
    if square <= 0:
        fail(f"no routed {kind} wire")
    r = sum(length * resistance for length, resistance, _ in samples) / square / 1000.0
    c = sum(length * capacitance for length, _, capacitance in samples) / square
    wire[kind] = (r, c)
    total = sum(measured.length[kind][layer] for layer in layers)
    used = ", ".join(f"{layer} {100 * measured.length[kind][layer] / total:.1f}%" for layer in layers)
    print(f"fit_layer_rc: {kind} wire {r:.4g} kohm/um {c:.4g} fF/um over {len(samples)} nets on {used}")

# Write the fit
with open(args.out, "w") as handle:
    handle.write("# Layer RC fitted to extraction\n")
    handle.write(f"# Generated by scripts/fit_layer_rc.py from run {args.run}; do not edit.\n\n")
    handle.write(f'run = "{args.run}"\n\n[layer]\n')
    for layer in layers:
        handle.write(f"{layer} = [{fit[layer][0]:.6g}, {fit[layer][1]:.6g}]\n")
    handle.write("\n[via]\n")
    for cut, value in vias.items():
        handle.write(f"{cut} = {value:.6g}\n")
    handle.write("\n[wire]\n")
    for kind, (r, c) in wire.items():
        handle.write(f"{kind} = [{r:.6g}, {c:.6g}]\n")
print(f"fit_layer_rc: wrote {args.out}")
