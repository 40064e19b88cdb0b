# Four-state reset simulation

import argparse
import glob
import gzip
import itertools
import os
import re
import subprocess
import sys

# Wide data outputs, reported but not judged
DATA_OUTPUTS = re.compile(
    r"lsu_ld[01]_rsp_(data|hit|id)|l2_(addr|data|be)|rf_wr_(data|pair)|rf_rd_mask|apb_prdata")

CLOCK_HALF_PS = {"clk": 625, "pclk": 5000}
KIT_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_{family}_{vt}_TT_*.lib*"


def fail(message):
    sys.exit(f"check_reset_sim: FAIL {message}")


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')


def parse_group(tokens, position):
    """Read one group body after its '{' into (attributes, children)."""
    attributes = {}
    children = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return attributes, children, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            attributes[name] = value
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            raise ValueError(f"unexpected '{tokens[position]}' after {name}")
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            body, groups, position = parse_group(tokens, position + 1)
            children.append((name, arguments, body, groups))
        elif position < len(tokens) and tokens[position] == ";":
            position += 1
    raise ValueError("unterminated group")


def read_liberty_cells(paths, wanted):
    """Parse the cell groups named in wanted from the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            end = match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, end)
                depth += 1 if brace.group() == "{" else -1
                end = brace.end()
            tokens = TOKEN.findall(text[match.end():end])
            attributes, groups, _ = parse_group(tokens, 0)
            cells[name] = (attributes, groups)
    return cells


def liberty_expression(text):
    """Turn a Liberty boolean function into a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            result = token
        else:
            raise ValueError(f"cannot read '{text}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read '{text}'")
    return result


UNKNOWN = "({0} !== 1'b0 && {0} !== 1'b1)"


def state_block(state, clock, data, clear, preset, both, edge):
    """Verilog for one flop or latch state with four-state clock and resets."""
    if edge:
        capture = ("    else if (clock_last === 1'b0 && clock_now === 1'b1) {0} <= data_now;\n"
                   "    else if (clock_last !== clock_now && ({1} || {2}))\n"
                   "      {0} <= ({0} === data_now) ? {0} : 1'bx;\n")
    else:
        capture = ("    else if (clock_now === 1'b1) {0} <= data_now;\n"
                   "    else if ({2}) {0} <= ({0} === data_now) ? {0} : 1'bx;\n")
    capture = capture.format(state, UNKNOWN.format("clock_last"), UNKNOWN.format("clock_now"))
    return (f"  reg {state};\n"
            f"  reg clock_last;\n"
            f"  wire clock_now = {clock};\n"
            f"  wire data_now = {data};\n"
            f"  wire clear_now = {clear};\n"
            f"  wire preset_now = {preset};\n"
            f"  always @(clock_now or data_now or clear_now or preset_now) begin\n"
            f"    if (clear_now === 1'b1 && preset_now === 1'b1) {state} <= {both};\n"
            f"    else if (clear_now === 1'b1) {state} <= 1'b0;\n"
            f"    else if (preset_now === 1'b1) {state} <= 1'b1;\n"
            f"    else if ({UNKNOWN.format('clear_now')}) {state} <= ({state} === 1'b0) ? {state} : 1'bx;\n"
            f"    else if ({UNKNOWN.format('preset_now')}) {state} <= ({state} === 1'b1) ? {state} : 1'bx;\n"
            f"{capture}"
            f"    clock_last = clock_now;\n"
            f"  end\n")


def product(values, pins):
    """One row of a state table as a Verilog product term."""
    literals = [pin if values[pin] == "H" else f"~{pin}" for pin in pins if values[pin] != "-"]
    return "(" + (" & ".join(literals) or "1'b1") + ")"


def prime_sum(pins, rows):
    """Sum of every prime implicant of the rows over pins.

    Written this way, an unknown input that cannot change the result, such as
    ENA of a clock gate with SE high, leaves the result known.
    """
    def covers(cube, values):
        return all(cube[pin] == "-" or values[pin] in ("-", cube[pin]) for pin in pins)

    def true_for(cube):
        minterms = itertools.product(*[("L", "H") if cube[pin] == "-" else (cube[pin],) for pin in pins])
        return all(any(covers(dict(zip(pins, minterm)), row) for row in rows) for minterm in minterms)

    cubes = [dict(zip(pins, values)) for values in itertools.product("LH-", repeat=len(pins))]
    implicants = [cube for cube in cubes if true_for(cube)]
    primes = [cube for cube in implicants
              if not any(other != cube and all(cube[pin] == other[pin] or other[pin] == "-" for pin in pins)
                         for other in implicants)]
    return " | ".join(product(cube, pins) for cube in primes) or "1'b0"


def cell_model(name, attributes, groups):
    """Write a behavioural Verilog model of one Liberty cell."""
    pins = [(arguments[0], body) for kind, arguments, body, _ in groups if kind == "pin"]
    ports = [pin for pin, body in pins if body.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin, body in pins:
        if body.get("direction") in ("input", "output"):
            lines.append(f"  {body['direction']} {pin};")
        if "three_state" in body:
            raise ValueError(f"{name}/{pin} is three-state")
    for kind, arguments, body, _ in groups:
        both = {"L": "1'b0", "H": "1'b1"}.get(body.get("clear_preset_var1"), "1'bx")
        if kind == "ff":
            state, complement = arguments
            lines.append(state_block(state, liberty_expression(body["clocked_on"]),
                                     liberty_expression(body["next_state"]),
                                     liberty_expression(body.get("clear", "0")),
                                     liberty_expression(body.get("preset", "0")), both, edge=True))
            lines.append(f"  wire {complement} = ~{state};")
        elif kind == "latch":
            state, complement = arguments
            lines.append(state_block(state, liberty_expression(body["enable"]),
                                     liberty_expression(body["data_in"]),
                                     liberty_expression(body.get("clear", "0")),
                                     liberty_expression(body.get("preset", "0")), both, edge=False))
            lines.append(f"  wire {complement} = ~{state};")
        elif kind == "statetable":
            # Read the table as a latch: rows that keep the state give its
            # closed condition, and rows that set it high give its data. The
            # data leaves out the pins of the closed condition, so that the
            # latch never takes a value in the step in which it closes.
            inputs = arguments[0].split()
            state = arguments[1]
            rows = []
            for row in body["table"].split(","):
                fields = row.replace(":", " : ").split()
                if not fields:
                    continue
                values, output = fields[:len(inputs)], fields[-1]
                if any(value not in "LH-" for value in values) or output not in "LHN":
                    raise ValueError(f"{name} has an edge or unknown row '{row.strip()}'")
                rows.append((dict(zip(inputs, values)), output))
            closing = {pin for values, output in rows if output == "N" for pin, value in values.items() if value != "-"}
            closed = " | ".join(product(values, inputs) for values, output in rows if output == "N") or "1'b0"
            data = prime_sum([pin for pin in inputs if pin not in closing],
                             [values for values, output in rows if output == "H"])
            lines.append(state_block(state, f"~({closed})", data, "1'b0", "1'b0", "1'bx", edge=False))
    for pin, body in pins:
        if body.get("direction") == "output":
            function = body.get("function") or body.get("state_function")
            if function is None:
                raise ValueError(f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def netlist_cells(path):
    """Cell names instantiated in a flat gate netlist."""
    with open(path) as file:
        text = file.read()
    return set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, flags=re.M)) - {"module", "input", "output", "wire"}


def kit_cells(wanted):
    """Liberty groups of the kit cells in wanted, from the kit's own Liberty."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    paths = sorted(path for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE") for vt in ("LVT", "RVT", "SLVT")
                   for path in glob.glob(os.path.join(flow_home, KIT_LIBERTY.format(family=family, vt=vt))))
    if len(paths) < 15:
        raise RuntimeError(f"found {len(paths)} of the 15 kit Liberty files")
    return read_liberty_cells(paths, wanted)


def write_cell_models(cells, wanted, out):
    """Write models of the wanted cells, with empty ones for taps and fill."""
    models = []
    for name in sorted(wanted):
        if name in cells:
            models.append(cell_model(name, *cells[name]))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
            models.append(f"module {name} ();\nendmodule\n")
        else:
            raise RuntimeError(f"no Liberty for {name}")
    with open(out, "w") as file:
        file.write("\n".join(models))
    return len(models)


# Harness

def top_ports(vvp_path, top):
    """Ports of the root module, from the compiled design."""
    ports = []
    inside = False
    with open(vvp_path) as file:
        for line in file:
            if re.match(rf'^S_\w+ \.scope module, "{top}" "{top}" [\d ]+;', line):
                inside = True
            elif inside and line.startswith("S_"):
                break
            elif inside:
                match = re.match(r'\s*\.port_info \d+ /(INPUT|OUTPUT|INOUT) (\d+) "(\w+)";', line)
                if match:
                    ports.append((match.group(3), match.group(1).lower(), int(match.group(2))))
    return ports


def harness(top, ports, control):
    """A harness that drives every input low and reports unknown outputs after each reset."""
    lines = ["module reset_harness;", "  reg clk = 0;", "  reg pclk = 0;",
             "  reg rst_n = 0;", "  reg presetn = 0;", "  integer samples = 0;"]
    for name, direction, width in ports:
        kind = "wire" if direction == "output" else "reg"
        if name not in ("clk", "pclk", "rst_n", "presetn"):
            lines.append(f"  {kind} [{width - 1}:0] {name}{' = 0' if kind == 'reg' else ''};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines += [f"  {top} dut (\n{connections}\n  );",
              f"  always #{CLOCK_HALF_PS['clk']} clk = ~clk;",
              f"  always #{CLOCK_HALF_PS['pclk']} pclk = ~pclk;"]

    # Sample at each falling clk edge
    checks = "\n".join(f'      if ((^{name}) === 1\'bx) $display("UNKNOWN %0s {name} %0t %b", phase, $time, {name});'
                       for name in control)
    notes = "\n".join(f'      if ((^{name}) === 1\'bx) $display("DATA %0s {name} %0t", phase, $time);'
                      for name, direction, _ in ports if direction == "output" and name not in control)
    lines += ["  reg [95:0] phase = \"none\";", "  reg checking = 0;",
              "  always @(negedge clk) begin", "    if (checking) begin", "      samples = samples + 1;",
              checks, notes, "    end", "  end"]

    # Reset both, then each alone, checking from the second pclk edge on
    # The single resets start off the clock edges, since their assertion is
    # asynchronous.
    lines += ["  task hold(input [95:0] name, input integer length);", "    begin",
              '      $display("WINDOW %0s %0d", phase, samples);',
              "      phase = name;", "      samples = 0;", "      #length;", "    end", "  endtask",
              "  initial begin",
              "    #20000 checking = 1;",
              '    hold("both_low", 60000);',
              "    rst_n = 1;", "    presetn = 1;", '    hold("both", 100000);',
              "    #333 rst_n = 0;", '    hold("rst_n_low", 20000);',
              "    rst_n = 1;", '    hold("rst_n", 100000);',
              "    #4111 presetn = 0;", '    hold("presetn_low", 40000);',
              "    presetn = 1;", '    hold("presetn", 100000);',
              '    $display("WINDOW %0s %0d", phase, samples);',
              '    $display("DONE");', "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def run(command, log, timeout, fail=fail):
    """Run a tool, keep its output in log and return it."""
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    with open(log, "w") as file:
        file.write(result.stdout)
    if result.returncode:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="RTL file list (.f) or gate netlist (.v)")
    parser.add_argument("--top", default="tcu")
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("sim/fakeregfile_*.v")))
    parser.add_argument("--out", default="build/checks/reset_sim")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.design):
        fail(f"cannot read {args.design}")

    # Collect the sources
    if args.design.endswith(".f"):
        with open(args.design) as file:
            sources = [word for word in file.read().split() if not word.startswith(("+", "-"))]
        sources += args.macros + ["sim/asap7_cells.v"]
        print(f"check_reset_sim: RTL of {len(sources)} files from {args.design}")
    else:
        models = os.path.join(args.out, "cell_models.v")
        try:
            wanted = {cell for cell in netlist_cells(args.design) if "_ASAP7_" in cell}
            count = write_cell_models(kit_cells(wanted), wanted, models)
        except (RuntimeError, ValueError, OSError) as error:
            fail(f"cannot model the cells: {error}")
        sources = [args.design, models] + args.macros
        print(f"check_reset_sim: netlist {args.design} with {count} cell models from the kit's Liberty")
    for source in sources:
        if not os.path.isfile(source):
            fail(f"cannot read {source}")

    # Find the ports
    probe = os.path.join(args.out, "probe.vvp")
    run(["iverilog", "-g2012", "-o", probe, "-s", args.top] + sources,
        os.path.join(args.out, "probe.log"), args.timeout)
    ports = top_ports(probe, args.top)
    names = {name for name, _, _ in ports}
    missing = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"} - names
    if missing:
        fail(f"{args.top} has no port {', '.join(sorted(missing))}")
    control = [name for name, direction, _ in ports if direction == "output" and not DATA_OUTPUTS.fullmatch(name)]
    if not control:
        fail(f"{args.top} has no control output")
    print(f"check_reset_sim: {len(control)} control outputs, "
          f"{sum(direction == 'output' for _, direction, _ in ports) - len(control)} data outputs")

    # Compile and run
    bench = os.path.join(args.out, "reset_harness.v")
    with open(bench, "w") as file:
        file.write(harness(args.top, ports, control))
    image = os.path.join(args.out, "reset.vvp")
    print("check_reset_sim: compiling")
    run(["iverilog", "-g2012", "-o", image, "-s", "reset_harness", bench] + sources,
        os.path.join(args.out, "compile.log"), args.timeout)
    print("check_reset_sim: simulating")
    output = run(["vvp", "-n", image], os.path.join(args.out, "sim.log"), args.timeout)

    # Read the results
    unknown = {}
    data = {}
    windows = {}
    done = False
    warnings = 0
    warning_times = []
    for line in output.splitlines():
        words = line.split()
        if line.startswith("PHASE"):
            print(f"check_reset_sim: {line[6:]}")
        elif words[:1] == ["UNKNOWN"] and len(words) == 5:
            bits = [str(len(words[4]) - 1 - index) for index, bit in enumerate(words[4]) if bit not in "01"]
            name = words[2] if len(words[4]) == 1 else f"{words[2]}[{','.join(reversed(bits))}]"
            unknown.setdefault((words[1], name), int(words[3]))
        elif words[:1] == ["DATA"] and len(words) == 4:
            data.setdefault((words[1], words[2]), int(words[3]))
        elif words[:1] == ["WINDOW"] and len(words) == 3:
            if words[1] != "none":
                windows[words[1]] = int(words[2])
                state = "held low" if words[1].endswith("_low") else "released"
                print(f"check_reset_sim: {words[1].removesuffix('_low')} {state}, {words[2]} cycles checked")
        elif line == "DONE":
            done = True
        elif re.match(r"WARNING: \S+:\d+: value is unhandled for priority or unique case", line):
            warnings += 1
        elif re.match(r"\s+Time: \d+\s+Scope: \S+$", line):
            warning_times.append(int(line.split()[1]))
        elif not re.match(r"\S+:\d+: \$finish called at \d+", line):
            fail(f"unparsed simulator line '{line}'")
    phases = {"both_low", "both", "rst_n_low", "rst_n", "presetn_low", "presetn"}
    if not done or set(windows) != phases or min(windows.values()) == 0:
        fail("the simulation ended before every reset was checked")

    # Report
    if warnings:
        print(f"check_reset_sim: note {warnings} unique cases saw an unknown selector, "
              f"the last at {max(warning_times, default=0) / 1000:.1f} ns")
    def when(phase):
        return f"with {phase[:-4]} low" if phase.endswith("_low") else f"after {phase} released"

    for (phase, name), time in sorted(data.items(), key=lambda item: item[1]):
        print(f"check_reset_sim: note {name} unknown {when(phase)}, first at {time / 1000:.1f} ns (data output)")
    for (phase, name), time in sorted(unknown.items(), key=lambda item: item[1]):
        print(f"check_reset_sim: FAIL {name} unknown {when(phase)}, first at {time / 1000:.1f} ns")
    if unknown:
        fail(f"{len({name.split('[')[0] for _, name in unknown})} control outputs unknown in or after reset")
    print(f"check_reset_sim: PASS, {len(control)} control outputs known in reset and after each reset")


if __name__ == "__main__":
    main()
