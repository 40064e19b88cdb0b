# Scan shift simulation of every chain

import argparse
import os
import random
import re
import sys

from check_reset_sim import kit_cells, liberty_expression, run, top_ports, write_cell_models

FLUSH = "0011" * 4
PATTERN_BITS = 48
HALF_PERIOD_PS = 5000


def fail(message):
    sys.exit(f"check_scan_shift: FAIL {message}")


def evaluate(function, values):
    """Value of a Liberty function for 0 and 1 inputs."""
    expression = liberty_expression(function).replace("1'b0", "0").replace("1'b1", "1").replace("~", "1^")
    return eval(expression, {}, dict(values)) & 1


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else re.sub(r"\s+", "", text)


def read_netlist(path):
    """Instances, pin connections and assigned aliases of a flat netlist."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)",
                                                                   match.group(3))}
            instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, aliases


def classify(cells):
    """Buffers, inverters, clock gates and scan flops among the Liberty cells."""
    kinds = {}
    for name, (_, groups) in cells.items():
        pins = {arguments[0]: body for kind, arguments, body, _ in groups if kind == "pin"}
        inputs = [pin for pin, body in pins.items() if body.get("direction") == "input"]
        outputs = [pin for pin, body in pins.items() if body.get("direction") == "output"]
        flops = [(arguments, body) for kind, arguments, body, _ in groups if kind == "ff"]
        if len(outputs) != 1:
            continue
        function = pins[outputs[0]].get("function") or pins[outputs[0]].get("state_function", "")
        if len(inputs) == 1 and function.strip() == inputs[0]:
            kinds[name] = ("buffer", inputs[0], outputs[0], 0)
        elif len(inputs) == 1 and re.fullmatch(rf"\(?\s*!\s*{inputs[0]}\s*\)?", function.strip()):
            kinds[name] = ("inverter", inputs[0], outputs[0], 1)
        elif len(inputs) == 2 and re.fullmatch(r"\(?\s*(\w+)\s*[*&]\s*(\w+)\s*\)?", function.strip()):
            kinds[name] = ("and", None, outputs[0], 0)
        elif "CLK" in inputs and "GCLK" in outputs:
            kinds[name] = ("gate", "CLK", outputs[0], 0)
        elif flops and {"SI", "SE"} <= set(inputs):
            (state, complement), body = flops[0]
            # Shift a one in and read the output
            values = {pin: 0 for pin in inputs} | {"SE": 1, "SI": 1}
            next_state = evaluate(body["next_state"], values)
            output = evaluate(function, {state: next_state, complement: 1 - next_state})
            kinds[name] = ("scan", "SI", outputs[0], 1 - output)
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched gate netlist (.v) or database (.odb)")
    parser.add_argument("--chains", default="build/tcu/reports/scan_chains.txt", help="chain list of the stitch")
    parser.add_argument("--domains", default="clk clk clk clk clk clk clk clk pclk", help="clock of each chain")
    parser.add_argument("--top", default="tcu")
    parser.add_argument("--macros", nargs="*", default=[f"sim/fakeregfile_{size}.v"
                                                        for size in ("128x64", "32x46", "64x64")])
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    domains = args.domains.split()

    # Write the netlist of a database
    netlist = args.netlist
    if netlist.endswith(".odb"):
        if not os.path.isfile(netlist):
            fail(f"cannot read {netlist}")
        script = os.path.join(args.out, "write_netlist.tcl")
        netlist = os.path.join(args.out, "stitched.v")
        with open(script, "w") as file:
            file.write(f"read_db {args.netlist}\nwrite_verilog {netlist}\n")
        print(f"check_scan_shift: writing the netlist of {args.netlist}")
        run(["openroad", "-no_init", "-exit", "-threads", "4", script], os.path.join(args.out, "write_netlist.log"),
            args.timeout, fail)
    for path in [netlist, args.chains] + args.macros:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # Read the netlist and the kit's cells
    instances, aliases = read_netlist(netlist)
    wanted = {cell for cell, _ in instances.values() if "_ASAP7_" in cell}
    try:
        cells = kit_cells(wanted)
    except (RuntimeError, ValueError, OSError) as error:
        fail(f"cannot read the kit's Liberty: {error}")
    kinds = classify(cells)
    print(f"check_scan_shift: {len(instances)} instances in {netlist}")

    # Map each net to its driver
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell in kinds:
            drivers[root(pins.get(kinds[cell][2], ""))] = name

    def trace(net, stop):
        """Walk back from net through buffers and inverters to the first other driver."""
        inversion = 0
        for _ in range(len(instances) + 1):
            net = root(net)
            if stop(net):
                return None, net, inversion
            name = drivers.get(net)
            if name is None:
                return None, net, inversion
            kind, source, _, inverts = kinds[instances[name][0]]
            if kind in ("scan", "gate"):
                return name, net, inversion

            # Pass an output gate through its input other than scan_en
            if kind == "and":
                pins = instances[name][1]
                others = [pin for pin in pins if pin != kinds[instances[name][0]][2] and root(pins[pin]) != root("scan_en")]
                if len(others) != 1:
                    fail(f"{name} gates {net} with something other than scan_en")
                source = others[0]
            inversion ^= inverts
            net = instances[name][1].get(source, "")
        fail(f"a loop of buffers drives {net}")

    # Trace each chain from scan_out to scan_in
    chains = []
    for index, domain in enumerate(domains):
        scan_in = f"scan_in[{index}]"
        elements = []
        name, net, inversion = trace(f"scan_out[{index}]", lambda net: net == scan_in)
        while name is not None:
            cell, pins = instances[name]
            if kinds[cell][0] != "scan":
                fail(f"chain {index} reaches the clock gate {name}")
            if any(name == element for element, _ in elements):
                fail(f"chain {index} loops back to {name}")
            elements.append([name, kinds[cell][3] ^ inversion])
            name, net, inversion = trace(pins["SI"], lambda net: net == scan_in)
        if net != scan_in:
            fail(f"chain {index} starts at {net}, not at {scan_in}")
        elements.reverse()
        if not elements:
            fail(f"chain {index} holds no scan flop")
        # Count an inversion between scan_in and the first flop with that flop
        elements[0][1] ^= inversion
        chains.append(elements)

    # Check the clock of every chain and count the flops left out
    for index, elements in enumerate(chains):
        clocks = set()
        for name, _ in elements:
            net = instances[name][1].get("CLK", "")
            for _ in range(64):
                gate, net, _ = trace(net, lambda net: net in domains)
                if gate is None:
                    break
                net = instances[gate][1].get("CLK", "")
            clocks.add(net)
        if clocks != {domains[index]}:
            fail(f"chain {index} is clocked by {', '.join(sorted(clocks))}, not {domains[index]} alone")
        inverting = sum(inverts for _, inverts in elements)
        print(f"check_scan_shift: chain {index} traced, {len(elements)} flops on {domains[index]}, "
              f"{inverting} of them inverting")
    scan_flops = {name for name, (cell, _) in instances.items() if kinds.get(cell, ("",))[0] == "scan"}
    chained = {name for elements in chains for name, _ in elements}
    if scan_flops - chained:
        fail(f"{len(scan_flops - chained)} scan flops are on no chain, for example {sorted(scan_flops - chained)[0]}")

    # Compare with the stitch's chain list
    # The list is tab separated, with a header naming at least the chain,
    # position, instance and inverting columns, and an optional clock column.
    listed = {}
    header = None
    with open(args.chains) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if not {"chain", "position", "instance", "inverting"} <= set(header):
                    fail(f"{args.chains}:{number} is not a header of chain, position, instance and inverting")
                continue
            row = dict(zip(header, fields))
            if (len(fields) != len(header) or not row["chain"].isdigit() or not row["position"].isdigit()
                    or row["inverting"] not in ("yes", "no")):
                fail(f"{args.chains}:{number} cannot be read")
            chain = int(row["chain"])
            if "clock" in row and chain < len(domains) and row["clock"] != domains[chain]:
                fail(f"{args.chains}:{number} puts {row['instance']} on {row['clock']}, not {domains[chain]}")
            # Compare names without the escapes that OpenDB keeps before brackets
            instance = row["instance"].replace("\\", "")
            listed.setdefault(chain, {})[int(row["position"])] = [instance, int(row["inverting"] == "yes")]
    for index, elements in enumerate(chains):
        entries = listed.pop(index, {})
        if sorted(entries) != list(range(len(entries))):
            fail(f"{args.chains} has gaps in the positions of chain {index}")
        entries = [entries[position] for position in range(len(entries))]
        if entries != elements:
            difference = next((position for position, (entry, element)
                               in enumerate(zip(entries + [None] * len(elements), elements)) if entry != element),
                              len(elements))
            fail(f"chain {index} differs from {args.chains} at position {difference}: "
                 f"listed {entries[difference] if difference < len(entries) else 'nothing'}, "
                 f"netlist {elements[difference] if difference < len(elements) else 'nothing'}")
    if listed:
        fail(f"{args.chains} lists chains {sorted(listed)} that the netlist does not have")
    print(f"check_scan_shift: {len(chained)} flops in {len(chains)} chains agree with {args.chains}")

    # Make the stimulus: a flush, then a pattern of each chain's own
    length = max(len(elements) for elements in chains)
    pattern = []
    for index in range(len(chains)):
        generator = random.Random(index)
        pattern.append(FLUSH + "".join(generator.choice("01") for _ in range(PATTERN_BITS)))
    cycles = length + len(pattern[0])
    stimulus = os.path.join(args.out, "stimulus.mem")
    with open(stimulus, "w") as file:
        for cycle in range(cycles):
            bits = [pattern[index][cycle] if cycle < len(pattern[index]) else "0" for index in range(len(chains))]
            file.write("".join(reversed(bits)) + "\n")

    # Model the cells and find the ports
    models = os.path.join(args.out, "cell_models.v")
    try:
        write_cell_models(cells, wanted, models)
    except (RuntimeError, ValueError) as error:
        fail(f"cannot model the cells: {error}")
    sources = [netlist, models] + args.macros
    probe = os.path.join(args.out, "probe.vvp")
    run(["iverilog", "-g2012", "-o", probe, "-s", args.top] + sources, os.path.join(args.out, "probe.log"),
        args.timeout, fail)
    ports = top_ports(probe, args.top)
    widths = {name: width for name, _, width in ports}
    if widths.get("scan_in") != len(chains) or widths.get("scan_out") != len(chains):
        fail(f"scan_in and scan_out are not {len(chains)} bits wide")

    # Hold shift mode with both resets released
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}
    lines = ["module scan_harness;", f"  reg [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle;"]
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
        else:
            lines.append(f"  reg [{width - 1}:0] {name} = {held.get(name, 0)};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    clocks = sorted(set(domains))
    lines += [f"  {args.top} dut (\n{connections}\n  );", "  initial begin",
              f'    $readmemb("{stimulus}", stimulus);', "    scan_in = stimulus[0];",
              f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
              f"      #{HALF_PERIOD_PS} " + " ".join(f"{clock} = 1;" for clock in clocks),
              f"      #{HALF_PERIOD_PS} " + " ".join(f"{clock} = 0;" for clock in clocks),
              '      $display("OUT %0d %b", cycle, scan_out);',
              f"      if (cycle < {cycles}) scan_in = stimulus[cycle];", "    end",
              '    $display("DONE");', "    $finish;", "  end", "endmodule"]
    bench = os.path.join(args.out, "scan_harness.v")
    with open(bench, "w") as file:
        file.write("\n".join(lines) + "\n")

    # Shift
    image = os.path.join(args.out, "scan.vvp")
    print(f"check_scan_shift: compiling, {cycles} shift cycles")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_harness", bench] + sources,
        os.path.join(args.out, "compile.log"), args.timeout, fail)
    print("check_scan_shift: shifting")
    output = run(["vvp", "-n", image], os.path.join(args.out, "sim.log"), args.timeout, fail)
    streams = []
    done = False
    for line in output.splitlines():
        match = re.fullmatch(r"OUT (\d+) ([01xz]+)", line)
        if match and int(match.group(1)) == len(streams) + 1 and len(match.group(2)) == len(chains):
            streams.append(match.group(2)[::-1])
        elif line == "DONE":
            done = True
        elif not re.match(r"\S+:\d+: \$finish called at \d+", line):
            fail(f"unparsed simulator line '{line}'")
    if not done or len(streams) != cycles:
        fail(f"the simulation ended after {len(streams)} of {cycles} cycles")

    # Compare each chain's output with its input, delayed by its length
    failures = 0
    for index, elements in enumerate(chains):
        parity = sum(inverts for _, inverts in elements) % 2
        seen = "".join(stream[index] for stream in streams)
        first_known = next((cycle for cycle, bit in enumerate(seen, 1) if bit in "01"), None)
        expected = "".join(str(int(bit) ^ parity) for bit in pattern[index])
        got = seen[len(elements) - 1:len(elements) - 1 + len(expected)]
        if first_known != len(elements):
            print(f"check_scan_shift: FAIL chain {index} gives its first known bit after {first_known} shifts, "
                  f"not {len(elements)}")
            failures += 1
        elif got != expected:
            bit = next(position for position, (a, b) in enumerate(zip(got, expected)) if a != b)
            print(f"check_scan_shift: FAIL chain {index} bit {bit} is {got[bit]}, expected {expected[bit]} "
                  f"({'flush' if bit < len(FLUSH) else 'pattern'})")
            failures += 1
        else:
            print(f"check_scan_shift: chain {index} shifts {len(expected)} bits through {len(elements)} flops")
    if failures:
        fail(f"{failures} of {len(chains)} chains do not shift")
    print(f"check_scan_shift: PASS, {len(chains)} chains of {len(chained)} flops")


if __name__ == "__main__":
    main()
