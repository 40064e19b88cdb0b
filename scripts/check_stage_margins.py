# Setup margins by stage

import argparse
import os
import re
import subprocess
import sys
import tomllib

STAGES = ["placement", "cts", "global_route", "detailed_route"]
PARASITICS = {
    "placement": "estimate_parasitics -placement",
    "global_routing": "estimate_parasitics -global_routing",
    "extracted": "define_process_corner -ext_model_index 0 rcx\n"
                 "extract_parasitics -ext_model_file {rules}\n"
                 "write_spef {spef}\n"
                 "read_spef {spef}",
}


def fail(message):
    sys.exit(f"check_stage_margins: FAIL {message}")


def read_summary(path):
    figures = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+)\s+(-?\d+(?:\.\d+)?)", line.strip())
            if not match:
                fail(f"{path}:{number} is not 'name value'")
            figures[match.group(1)] = float(match.group(2))
    if "setup_wns_ps" not in figures:
        fail(f"{path} has no setup_wns_ps")
    return figures["setup_wns_ps"]


def compute(stage, settings, args):
    """Time a stage's database and write its summary under the check's own folder."""
    database = os.path.join(args.build, settings["database"])
    if not os.path.isfile(database):
        return None
    folder = os.path.join(args.out, stage)
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "time.tcl")
    parasitics = PARASITICS[settings["parasitics"]].format(rules=args.rules, spef=os.path.join(folder, "stage.spef"))
    with open(script, "w") as file:
        file.write(f"set_thread_count 4\n"
                   f"read_db {database}\n"
                   f"set ::clock_tree_built {int(stage != 'placement')}\n"
                   f"source {args.setup}\n"
                   f"{parasitics}\n"
                   f"puts \"setup_wns_ps [format %.1f [expr {{[sta::worst_slack_cmd max] * 1e12}}]]\"\n")
    print(f"check_stage_margins: timing {database} with {settings['parasitics']} parasitics")
    log = os.path.join(folder, "time.log")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", script], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"timing {database} took over {args.timeout} s")
    with open(log, "w") as file:
        file.write(result.stdout)
    match = re.search(r"^setup_wns_ps (-?[\d.]+)$", result.stdout, flags=re.M)
    if result.returncode or not match:
        fail(f"timing {database} failed, see {log}")
    summary = os.path.join(folder, f"{stage}_summary.txt")
    with open(summary, "w") as file:
        file.write(f"setup_wns_ps {match.group(1)}\n")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", default="flow/stage_margins.toml")
    parser.add_argument("--reports", default="build/tcu/reports", help="folder of the stages' summaries")
    parser.add_argument("--build", default="build/tcu", help="folder of the stage databases")
    parser.add_argument("--compute", action="store_true", help="time a database whose summary is missing")
    parser.add_argument("--setup", default="flow/timing.tcl")
    parser.add_argument("--rules", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms/asap7/rcx_patterns.rules"))
    parser.add_argument("--out", default="build/checks/margins")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if not os.path.isfile(args.margins):
        fail(f"cannot read {args.margins}")
    with open(args.margins, "rb") as file:
        table = tomllib.load(file)
    if list(table) != STAGES:
        fail(f"{args.margins} must declare {', '.join(STAGES)} in that order")
    margins = [table[stage]["margin_ps"] for stage in STAGES]
    if margins != sorted(margins, reverse=True) or margins[-1] < 0:
        fail(f"margins must fall from stage to stage and end at zero or above, not {margins}")

    # Find or compute each stage's WNS
    slack = {}
    for stage in STAGES:
        summary = os.path.join(args.reports, f"{stage}_summary.txt")
        if not os.path.isfile(summary) and args.compute:
            summary = compute(stage, table[stage], args) or summary
        if os.path.isfile(summary):
            slack[stage] = read_summary(summary)
            print(f"check_stage_margins: {stage} WNS {slack[stage]:+.1f} ps from {summary}, "
                  f"margin {table[stage]['margin_ps']:.0f} ps")
        else:
            print(f"check_stage_margins: {stage} has no summary {summary}")

    # Judge each step between stages that were measured
    misses = []
    for before, after in zip(STAGES, STAGES[1:]):
        if before in slack and after in slack:
            loss = slack[before] - slack[after]
            allowed = table[before]["margin_ps"] - table[after]["margin_ps"]
            print(f"check_stage_margins: {before} to {after} loses {loss:.1f} ps, allowed {allowed:.0f} ps")
            if loss > allowed:
                misses.append(f"{after} loses {loss:.1f} ps against {before}, more than {allowed:.0f} ps")
    for stage in STAGES:
        if stage in slack and slack[stage] < table[stage]["margin_ps"]:
            print(f"check_stage_margins: note {stage} WNS is {table[stage]['margin_ps'] - slack[stage]:.1f} ps "
                  f"short of its margin")

    # Judge the route margin, which needs both ends
    route_margin = table["cts"]["margin_ps"] - table["detailed_route"]["margin_ps"]
    if "cts" not in slack or "detailed_route" not in slack:
        misses.append("the route margin needs both the CTS and the routed, extracted WNS")
    else:
        loss = slack["cts"] - slack["detailed_route"]
        print(f"check_stage_margins: routed, extracted WNS is {abs(loss):.1f} ps {'below' if loss > 0 else 'above'} "
              f"post-CTS, route margin {route_margin:.0f} ps")
        if loss > route_margin:
            misses.append(f"routed, extracted WNS falls {loss:.1f} ps below post-CTS, route margin {route_margin:.0f} ps")
    for miss in misses:
        print(f"check_stage_margins: FAIL {miss}")
    if misses:
        fail(f"{len(misses)} misses")
    print("check_stage_margins: PASS")


if __name__ == "__main__":
    main()
