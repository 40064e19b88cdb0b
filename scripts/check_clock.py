# Clock tree skew and macro offset

import argparse
import os
import statistics
import sys
import tomllib

from openroad import Design, Tech


def fail(message):
    sys.exit(f"check_clock: FAIL {message}")


parser = argparse.ArgumentParser()
parser.add_argument("database", help="database with a built clock tree")
parser.add_argument("--setup", default="flow/timing.tcl", help="Tcl that reads Liberty, constraints and layer RC")
parser.add_argument("--limits", default="flow/check_limits.toml")
args = parser.parse_args()
for path in (args.database, args.setup, args.limits):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
with open(args.limits, "rb") as file:
    limits = tomllib.load(file)["clock"]
clock = limits["name"]

tech = Tech()
design = Design(tech)
design.readDb(args.database)


def tcl(command):
    try:
        return design.evalTclString(command)
    except Exception as error:
        fail(f"'{command}' failed: {error}")


# Time with propagated clocks
print(f"check_clock: loading {args.database}")
tcl("set_thread_count 4")
tcl("set ::clock_tree_built 1")
tcl(f"source {args.setup}")
if tcl(f"get_property [get_clocks {clock}] is_propagated") not in ("1", "true"):
    fail(f"{clock} is not propagated")
parasitics = "global_routing" if tcl("grt::have_routes") == "1" else "placement"
tcl(f"estimate_parasitics -{parasitics}")
print(f"check_clock: {parasitics} parasitics, late arrivals of {clock}")

# Read the arrival at each register and macro clock pin
macros = [inst.getName() for inst in design.getBlock().getInsts() if inst.getMaster().isBlock()]
listing = tcl(f"""
    set lines {{}}
    set macro_cells [get_cells -quiet {{{' '.join(macros)}}}]
    foreach pin [all_registers -clock [get_clocks {clock}] -clock_pins -edge_triggered] {{
        if {{[lsearch -exact $macro_cells [get_cells -of_objects $pin]] < 0}} {{
            lappend lines "register [get_full_name $pin] [get_property $pin arrival_max_rise]"
        }}
    }}
    foreach pin [get_pins -quiet -of_objects $macro_cells -filter "direction == input"] {{
        if {{[get_property $pin is_clock]}} {{
            lappend lines "macro [get_full_name $pin] [get_property $pin arrival_max_rise]"
        }}
    }}
    join $lines "\\n"
""")
arrivals = {"register": {}, "macro": {}}
for line in listing.splitlines():
    fields = line.split()
    try:
        arrivals[fields[0]][fields[1]] = float(fields[2])
    except (IndexError, KeyError, ValueError):
        fail(f"cannot read the arrival line '{line}'")
# Leave out registers behind a clock gate that never opens in this mode
unreached = [pin for pin, arrival in arrivals["register"].items() if abs(arrival) == float("inf")]
registers = {pin: arrival for pin, arrival in arrivals["register"].items() if abs(arrival) != float("inf")}
macro_pins = arrivals["macro"]
if unreached:
    print(f"check_clock: note {len(unreached)} registers see no {clock} edge in this mode, for example {unreached[0]}")
if any(abs(arrival) == float("inf") for arrival in macro_pins.values()):
    fail(f"a macro clock pin sees no {clock} edge")
if not registers:
    fail(f"no register is clocked by {clock}")
if macros and not macro_pins:
    fail(f"no clock pin found on the {len(macros)} macros")

# Judge the registers
values = sorted(registers.values())
mean = statistics.fmean(values)
skew = values[-1] - values[0]
earliest = min(registers, key=registers.get)
latest = max(registers, key=registers.get)
print(f"check_clock: {len(values)} registers, arrival min {values[0]:.1f} ps, max {values[-1]:.1f} ps, "
      f"mean {mean:.1f} ps")
print(f"check_clock: skew {skew:.1f} ps, from {earliest} to {latest}")
misses = []
if skew > limits["register_skew_max_ps"]:
    misses.append(f"register skew {skew:.1f} ps, limit {limits['register_skew_max_ps']:.0f} ps")
if values[-1] > limits["insertion_max_ps"]:
    misses.append(f"insertion delay {values[-1]:.1f} ps, limit {limits['insertion_max_ps']:.0f} ps")

# Judge the macro clock pins against the register mean
low, high = limits["macro_offset_min_ps"], limits["macro_offset_max_ps"]
for pin, arrival in sorted(macro_pins.items()):
    offset = arrival - mean
    print(f"check_clock: macro pin {pin} arrives at {arrival:.1f} ps, {offset:+.1f} ps from the register mean")
    if not low <= offset <= high:
        misses.append(f"{pin} is {offset:+.1f} ps from the register mean, not {low:+.0f} to {high:+.0f} ps")
for miss in misses:
    print(f"check_clock: FAIL {miss}")
if misses:
    fail(f"{len(misses)} misses")
print("check_clock: PASS")
