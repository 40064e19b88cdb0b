# Timing model against flat timing

import argparse
import os
import re
import subprocess
import sys

# The model's clock-to-output tables drive each output net as a lumped load,
# while flat timing sees its resistance. That lost up to 9.2 ps of wire delay
# on the longest output nets (FF), so a port may differ from flat timing by
# 15 ps. The input arcs carry the drivers' slew and agree within 1 ps.
TOLERANCE_PS = 15.0
INTERFACES = ["lsu_st_", "lsu_ld0_", "lsu_ld1_", "snp_", "rf_", "l2_", "cmp_", "apb_", "scan_"]


def fail(message):
    sys.exit(f"check_timing_model: FAIL {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="Liberty model of one mode and corner")
parser.add_argument("--sdc", required=True, help="SDC of the mode as signed off")
parser.add_argument("--netlist", required=True, help="final netlist of the block")
parser.add_argument("--spef", required=True, help="extracted parasitics of the block")
parser.add_argument("--tech", required=True, help="technology set-up with the Liberty of each corner")
parser.add_argument("--out", required=True, help="folder for the scripts and logs")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each timing session")
args = parser.parse_args()
for path in (args.model, args.sdc, args.netlist, args.spef, args.tech):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
os.makedirs(args.out, exist_ok=True)

# Find the model's corner
with open(args.model) as file:
    model_text = file.read()
match = re.search(r"^library \((tcu_\w+_(ss|tt|ff))\)", model_text, re.M)
if not match:
    fail(f"{args.model} names no library tcu_MODE_CORNER")
library, corner = match.groups()
if not re.search(r'^\s*cell ?\("?tcu"?\)', model_text, re.M):
    fail(f"{args.model} has no cell tcu")
print(f"check_timing_model: model {library}, corner {corner.upper()}")

# Read the SDC as statements
with open(args.sdc) as file:
    statements = [" ".join(line.split()) for line in file.read().replace("\\\n", " ").splitlines()]
statements = [line for line in statements if line and not line.startswith("#")]


def ports_of(text):
    return [name for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text) for name in group.split()]


clocks = [line for line in statements if line.startswith("create_clock ")]
kept = [line for line in statements if line.split()[0] in ("set_case_analysis", "set_false_path", "set_max_delay")]
if not clocks:
    fail(f"{args.sdc} creates no clock")
clock_ports = {name for line in clocks for name in ports_of(line)}
periods = dict(re.findall(r"-name (\S+) -period (\S+)", " ".join(clocks)))
for line in kept:
    if "get_pins" in line or "get_cells" in line:
        fail(f"the model cannot carry an exception on inner pins: {line}")
asynchronous = {name for line in kept if line.startswith("set_max_delay") for name in ports_of(line)}

# Hold shift on the scan flops alone, as the models were written
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# the flat block would lose its gated registers in shift.
shift_case = "set_case_analysis 1 [get_ports {scan_en}]"
shift = shift_case in kept
if shift:
    kept.remove(shift_case)

# Find each port's clock, drive and load
port_clock = {}
direction = {}
drives = {}
loads = {}
for line in statements:
    words = line.split()
    if words[0] in ("set_input_delay", "set_output_delay"):
        clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", line)
        if not clock:
            fail(f"cannot read the clock of: {line}")
        for name in ports_of(line):
            port_clock[name] = clock.group(1)
            direction[name] = "input" if words[0] == "set_input_delay" else "output"
    elif words[0] == "set_driving_cell":
        for name in ports_of(line):
            drives[name] = line
    elif words[0] == "set_load":
        for name in ports_of(line):
            loads[name] = line
compared = sorted(name for name in port_clock if name not in asynchronous and name not in clock_ports)
if not compared:
    fail(f"{args.sdc} gives no port a budget")

# Write the constraints of both sessions
# Every port starts or ends at 0 ps against its clock at the block's clock
# pin, with the drive and load that the port budgets assume. Derates and
# uncertainty are left out, since the model carries neither.
check_sdc = os.path.join(args.out, "check.sdc")
with open(check_sdc, "w") as file:
    file.write("\n".join(clocks + ["set_propagated_clock [all_clocks]"] + kept) + "\n")
    for name in compared:
        if direction[name] == "input":
            if name in drives:
                file.write(drives[name] + "\n")
            file.write(f"set_input_delay 0 -clock {port_clock[name]} [get_ports {{{name}}}]\n")
        else:
            if name in loads:
                file.write(loads[name] + "\n")
            file.write(f"set_output_delay 0 -clock {port_clock[name]} [get_ports {{{name}}}]\n")

# Write a top that holds the model alone
with open(args.netlist) as file:
    netlist = file.read()
header = re.search(r"^module tcu \((.*?)\);(.*?)^\s*(?:wire|[A-Za-z]\w* \w+ \()", netlist, re.S | re.M)
if not header:
    fail(f"cannot read the ports of tcu in {args.netlist}")
declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(2), re.M)
if not declarations:
    fail(f"{args.netlist} declares no port of tcu")
wrapper = os.path.join(args.out, "model_top.v")
with open(wrapper, "w") as file:
    file.write(f"module tcu_model_top ({', '.join(name for _, _, name in declarations)});\n")
    for kind, width, name in declarations:
        file.write(f"  {kind} {width + ' ' if width else ''}{name};\n")
    connections = ", ".join(f".{name}({name})" for _, _, name in declarations)
    file.write(f"  tcu u_tcu ({connections});\nendmodule\n")

# Report the port slacks of a session
report = f"""
set file [open {os.path.join(args.out, "ports.txt")} r]
foreach name [split [string trim [read $file]] "\\n"] {{
    set port [get_ports $name]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {{![string is double -strict $setup] || $setup == 0 || abs($setup) > 1e20}} {{
        set side [expr {{[get_property $port direction] eq "input" ? "-from" : "-to"}}]
        if {{![llength [find_timing_paths $side $port -path_delay min_max]]}} {{
            set setup none
            set hold none
        }}
    }}
    puts "port $name $setup $hold"
}}
close $file
puts "check_timing_model: session done"
"""
with open(os.path.join(args.out, "ports.txt"), "w") as file:
    file.write("\n".join(compared) + "\n")
sessions = {
    "flat": f"""
source {args.tech}
foreach lib $tech(liberty,{corner}) {{ read_liberty $lib }}
read_verilog {args.netlist}
link_design tcu
read_spef {args.spef}
puts "check_timing_model: design read"
read_sdc {check_sdc}
""" + ("""
set se_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend se_pins $pin
    }
}
set_case_analysis 1 $se_pins
puts "check_timing_model: shift held on [llength $se_pins] scan flops"
""" if shift else ""),
    "model": f"""
source {args.tech}
foreach lib $tech(cell_liberty,{corner}) {{ read_liberty $lib }}
read_liberty {args.model}
read_verilog {wrapper}
link_design tcu_model_top
puts "check_timing_model: design read"
read_sdc {check_sdc}
""",
}

# Time the block both ways
# A session that stops early, or a port without its line, fails the check.
slacks = {}
for session, script in sessions.items():
    path = os.path.join(args.out, f"{session}.tcl")
    with open(path, "w") as file:
        file.write(script + report)
    log = os.path.join(args.out, f"{session}.log")
    print(f"check_timing_model: timing the {session} block, log in {log}")
    try:
        with open(log, "w") as file:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), path],
                                    stdout=file, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the {session} session ran past {args.timeout} s")
    except OSError as error:
        fail(f"cannot run sta: {error}")
    with open(log) as file:
        lines = file.read().splitlines()
    if result.returncode != 0 or "check_timing_model: session done" not in lines:
        fail(f"the {session} session stopped (exit {result.returncode}), see {log}")
    # The kit's Liberty gives warnings while it is read. A warning after that is a constraint that did not apply.
    marker = "check_timing_model: design read"
    constrained = lines[lines.index(marker):] if marker in lines else []
    errors = [line for line in lines if line.startswith("Error")]
    errors += [line for line in constrained if line.startswith("Warning")]
    if errors:
        fail(f"the {session} session reported: {errors[0]}")
    slacks[session] = {}
    for line in lines:
        if line.startswith("port "):
            try:
                _, name, setup, hold = line.split()
                slacks[session][name] = (float(setup.replace("none", "inf")), float(hold.replace("none", "inf")))
            except ValueError:
                fail(f"cannot read the {session} line '{line}'")
    missing = [name for name in compared if name not in slacks[session]]
    if missing:
        fail(f"the {session} session gave no slack for {len(missing)} ports, for example {missing[0]}")


# Compare port by port
# Setup at an input and the latest clock-to-output are both the period less
# the slack here, so a difference is flat slack less model slack, positive
# where the model is the more pessimistic. The earliest output change, which
# the model does not carry, is only reported.
def finite(value):
    return abs(value) < 1e20


misses = []
grouped = set()
for prefix in INTERFACES + [""]:
    names = [name for name in compared if name.startswith(prefix) and name not in grouped]
    if not names:
        continue
    for kind in ("input", "output"):
        group = [name for name in names if direction[name] == kind]
        timed = []
        for name in group:
            flat, model = slacks["flat"][name][0], slacks["model"][name][0]
            if finite(flat) != finite(model):
                misses.append(f"{name}: flat slack {flat:g}, model slack {model:g}; one has no path")
            elif finite(flat):
                timed.append((name, flat, model))
        grouped.update(group)
        if not timed:
            continue
        worst = max(timed, key=lambda entry: abs(entry[2] - entry[1]))
        tightest = min(timed, key=lambda entry: entry[1])
        label = "setup" if kind == "input" else "clock-to-output"
        period = float(periods[port_clock[tightest[0]]])
        print(f"check_timing_model: {prefix or 'other'} {kind}s, {len(timed)} timed: worst {label} at "
              f"{tightest[0]}, flat {period - tightest[1]:.1f} ps, model {period - tightest[2]:.1f} ps; "
              f"largest difference {worst[1] - worst[2]:+.1f} ps at {worst[0]}")
        for name, flat, model in timed:
            if abs(model - flat) > TOLERANCE_PS:
                misses.append(f"{name}: {label} differs by {flat - model:+.1f} ps (flat slack {flat:.1f}, "
                              f"model {model:.1f}), more than {TOLERANCE_PS:g} ps")
        if kind == "output":
            early = [(name, slacks["model"][name][1] - slacks["flat"][name][1]) for name, _, _ in timed
                     if finite(slacks["flat"][name][1])]
            if early:
                name, gap = max(early, key=lambda entry: entry[1])
                print(f"check_timing_model: note {prefix or 'other'} outputs change up to {gap:.1f} ps before "
                      f"the model's clock-to-output ({name})")

for miss in misses[:20]:
    print(f"check_timing_model: FAIL {miss}")
if misses:
    fail(f"{len(misses)} of {len(compared)} ports differ from flat timing")
print(f"check_timing_model: PASS, {len(compared)} ports within {TOLERANCE_PS:g} ps of flat timing at "
      f"{corner.upper()}")
