#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist and shift a random pattern through them in Icarus.")
parser.add_argument("netlist", nargs="?", default=os.path.join(os.environ.get("FLOW_BUILD", "build/flow"), "6_final.v"))
parser.add_argument("--out", default="build/checks/scan_shift")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--lite-chain", type=int, default=7)
parser.add_argument("--extra-cycles", type=int, default=256, help="cycles shifted beyond the longest chain")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=800, help="seconds for each of compilation and simulation")
parser.add_argument("--trace-only", action="store_true", help="stop after the structural checks")
arguments = parser.parse_args()


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


if not os.path.isfile(arguments.netlist):
    fail(f"no netlist {arguments.netlist}")
os.makedirs(arguments.out, exist_ok=True)

# netlist

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return token_pattern.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            statement = []
        else:
            statement.append(token)


def reference(tokens, position):
    name = name_of(tokens[position])
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name += "[" + tokens[position + 1] + "]"
        position += 3
    return name, position


with open(arguments.netlist) as file:
    netlist_tokens = tokens_of(file.read())

module_name = None
ports = {}
instances = {}
aliases = []
for statement in statements(netlist_tokens):
    if not statement:
        continue
    keyword = statement[0]
    if keyword == "module":
        if module_name is not None:
            fail(f"{arguments.netlist} holds more than one module ({module_name}, {name_of(statement[1])}), a flat netlist is expected")
        module_name = name_of(statement[1])
    elif keyword in ("input", "output", "inout"):
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            base = name_of(token)
            if width is None:
                ports[base] = keyword
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{base}[{bit}]"] = keyword
    elif keyword in ("wire", "supply0", "supply1", "tri"):
        continue
    elif keyword == "assign":
        left, position = reference(statement, 1)
        if statement[position] != "=":
            fail(f"unparsed assign: {' '.join(statement)}")
        right, position = reference(statement, position + 1)
        if position != len(statement):
            fail(f"unparsed assign: {' '.join(statement)}")
        aliases.append((left, right))
    else:
        cell = name_of(keyword)
        instance = name_of(statement[1])
        if statement[2] != "(" or statement[-1] != ")":
            fail(f"unparsed statement: {' '.join(statement[:8])} ...")
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                fail(f"unparsed connection of {instance}: {' '.join(statement[position:position + 6])}")
            pin = statement[position + 1]
            if statement[position + 3] == ")":
                position += 4
                continue
            if statement[position + 3] == "{":
                # bus pins of the macros, most significant bit first
                bits = []
                position += 4
                while statement[position] != "}":
                    if statement[position] == ",":
                        position += 1
                        continue
                    net, position = reference(statement, position)
                    bits.append(net)
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
                position += 1
            else:
                net, position = reference(statement, position + 3)
                pins[pin] = net
            if statement[position] != ")":
                fail(f"unparsed connection of {instance}.{pin}")
            position += 1
        instances[instance] = (cell, pins)

if module_name is None or not instances:
    fail(f"no module or no instances in {arguments.netlist}")

# assign statements join two names into one net
parent = {}


def root(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


for left, right in aliases:
    a, b = root(left), root(right)
    if a != b:
        parent[a] = b

# Liberty functions of the cells used

config_libraries = subprocess.run(["tclsh"], input="source flow/config.tcl\nputs [join $slow_libs \\n]\n",
                                  capture_output=True, text=True)
if config_libraries.returncode != 0:
    fail(f"could not read the library list from flow/config.tcl: {config_libraries.stderr.strip()}")
liberty_files = config_libraries.stdout.split()
if not liberty_files:
    fail("flow/config.tcl gives no slow libraries")

used_cells = {cell for cell, _ in instances.values()}


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    found = []
    depth = 0
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        if text.count("{", 0, match.start()) - text.count("}", 0, match.start()) == depth:
            body = group_body(text, match.end() - 1)
            found.append((match.group(1).strip(), body))
            position = match.end() + len(body)
        else:
            position = match.end()


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


library_cells = {}
for path in liberty_files:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        cell = match.group(1)
        if cell not in used_cells or cell in library_cells:
            continue
        body = group_body(text, match.end() - 1)
        pins = {}
        for pin, pin_body in groups(body, "pin"):
            pins[pin] = {
                "direction": attribute(pin_body, "direction"),
                "function": attribute(pin_body, "function"),
                "state_function": attribute(pin_body, "state_function"),
                "clock_gate_clock_pin": attribute(pin_body, "clock_gate_clock_pin") == "true",
                "clock_gate_enable_pin": attribute(pin_body, "clock_gate_enable_pin") == "true",
                "clock_gate_test_pin": attribute(pin_body, "clock_gate_test_pin") == "true",
            }
        flops = groups(body, "ff")
        latches = groups(body, "latch")
        library_cells[cell] = {
            "pins": pins,
            "ff": [(names, attribute(ff_body, "clocked_on"), attribute(ff_body, "next_state")) for names, ff_body in flops],
            "latch": latches,
            "gating": attribute(body, "clock_gating_integrated_cell"),
            "statetable": "statetable" in body,
        }

model_files = sorted(glob.glob("tb/models/*.v"))
model_cells = {}
model_outputs = {}
for path in model_files:
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)\bendmodule", text, flags=re.M | re.S):
        model_cells[match.group(1)] = path
        model_outputs[match.group(1)] = set(re.findall(r"\boutput\s+(?:wire|reg)?\s*(?:\[[^]]*\])?\s*(\w+)", match.group(2)))

unknown = sorted(cell for cell in used_cells if cell not in library_cells and cell not in model_cells)
connected_unknown = [cell for cell in unknown if any(c == cell and pins for c, pins in instances.values())]
if connected_unknown:
    fail(f"no Liberty cell or model for {', '.join(connected_unknown)}")


def inputs_of(cell):
    return [pin for pin, data in library_cells[cell]["pins"].items() if data["direction"] == "input"]


def outputs_of(cell):
    return [pin for pin, data in library_cells[cell]["pins"].items() if data["direction"] == "output"]


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def role(cell):
    # buffer, inverter, clock gate, or None
    if cell not in library_cells:
        return None
    data = library_cells[cell]
    if data["gating"]:
        return "gate"
    if data["ff"] or data["latch"] or data["statetable"]:
        return None
    inputs = inputs_of(cell)
    outputs = outputs_of(cell)
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (data["pins"][outputs[0]]["function"] or "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return "inverter"
    return None


roles = {cell: role(cell) for cell in used_cells}

# connectivity

loads = {}
drivers = {}
for instance, (cell, pins) in instances.items():
    for pin, net in pins.items():
        net = root(net)
        if cell in library_cells:
            direction = library_cells[cell]["pins"].get(pin, {}).get("direction")
            if direction is None:
                fail(f"{instance} ({cell}) has no pin {pin} in Liberty")
        else:
            direction = "output" if pin.split("[")[0] in model_outputs.get(cell, ()) else "input"
        if direction == "output":
            drivers.setdefault(net, []).append((instance, pin))
        else:
            loads.setdefault(net, []).append((instance, pin))
for port, direction in ports.items():
    net = root(port)
    if direction == "input":
        drivers.setdefault(net, []).append((None, port))
    else:
        loads.setdefault(net, []).append((None, port))

scan_flops = sorted(instance for instance, (cell, _) in instances.items() if is_scan_flop(cell))
if not scan_flops:
    fail("no scan flops (SDFH*) in the netlist")
for cell in {instances[flop][0] for flop in scan_flops}:
    if cell not in library_cells or set(inputs_of(cell)) != {"CLK", "D", "SE", "SI"} or outputs_of(cell) != ["QN"]:
        fail(f"{cell} is not a scan flop with CLK, D, SE, SI and QN alone")


def scan_successors(net):
    # scan inputs and output ports reached from a net through buffers and inverters
    found = []
    stack = [(root(net), 0, 0)]
    seen = set()
    while stack:
        net, inversions, cells = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions, cells))
                continue
            cell, pins = instances[instance]
            if is_scan_flop(cell):
                if pin == "SI":
                    found.append(("flop", instance, inversions, cells))
            elif roles[cell] in ("buffer", "inverter"):
                output = pins.get(outputs_of(cell)[0])
                if output is not None:
                    stack.append((root(output), inversions + (roles[cell] == "inverter"), cells + 1))
    return found


def source_port(net, through_gates):
    # the port that drives a net through buffers, inverters and, for clocks, clock gates
    steps = 0
    net = root(net)
    while steps < 1000:
        net_drivers = drivers.get(net, [])
        if len(net_drivers) != 1:
            return None, f"net {net} has {len(net_drivers)} drivers"
        instance, pin = net_drivers[0]
        if instance is None:
            return pin, None
        cell, pins = instances[instance]
        if roles[cell] in ("buffer", "inverter"):
            net = root(pins.get(inputs_of(cell)[0], "<open>"))
        elif roles[cell] == "gate" and through_gates:
            clock_pins = [p for p, data in library_cells[cell]["pins"].items() if data["clock_gate_clock_pin"]]
            net = root(pins.get(clock_pins[0], "<open>"))
        else:
            return None, f"net {net} is driven by {instance} ({cell})"
        steps += 1
    return None, f"net {net} is driven through more than 1000 cells"


problems = []

# clocks and enables of the scan flops
flop_clock = {}
clock_ports = set()
for flop in scan_flops:
    _, pins = instances[flop]
    clock, reason = source_port(pins.get("CLK", "<open>"), True)
    if clock is None:
        problems.append(f"clock of {flop}: {reason}")
    flop_clock[flop] = clock
    clock_ports.add(clock)
    enable, reason = source_port(pins.get("SE", "<open>"), False)
    if enable != "scan_en":
        problems.append(f"SE of {flop} is not driven from scan_en ({reason or enable})")

# chains
chain_of = {}
chains = []
for chain in range(arguments.chains):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
        problems.append(f"chain {chain}: no port {scan_in} or {scan_out}")
        chains.append(None)
        continue
    members = []
    inversions = 0
    path_cells = 0
    net = scan_in
    while True:
        found = scan_successors(net)
        if len(found) != 1:
            where = members[-1] if members else scan_in
            reached = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4])
            problems.append(f"chain {chain} is broken after {where}: it reaches {len(found)} scan inputs or ports{(' (' + reached + ')') if found else ''}")
            members = None
            break
        kind, name, step_inversions, step_cells = found[0]
        inversions += step_inversions
        path_cells += step_cells
        if kind == "port":
            if name != scan_out:
                problems.append(f"chain {chain} ends at {name}, not {scan_out}")
                members = None
            break
        if name in chain_of:
            problems.append(f"{name} is on chain {chain_of[name]} and chain {chain}")
            members = None
            break
        chain_of[name] = chain
        members.append(name)
        inversions += 1
        net = instances[name][1].get("QN")
        if net is None:
            problems.append(f"chain {chain}: QN of {name} is open")
            members = None
            break
    if members is None:
        chains.append(None)
        continue
    clocks = {}
    for member in members:
        clocks.setdefault(flop_clock[member], []).append(member)
    wanted = "lite_clk" if chain == arguments.lite_chain else "clk"
    for clock, flops in sorted(clocks.items(), key=lambda item: str(item[0])):
        if clock != wanted:
            problems.append(f"chain {chain} holds {len(flops)} registers clocked from {clock}, first {flops[0]}")
    chains.append({"length": len(members), "inverted": inversions % 2, "buffers": path_cells,
                   "clocks": {str(clock): len(flops) for clock, flops in clocks.items()}})

orphans = [flop for flop in scan_flops if flop not in chain_of]
if orphans:
    problems.append(f"{len(orphans)} scan flops are on no chain, first {orphans[0]}")

print(f"netlist {arguments.netlist}: {len(instances)} instances, {len(scan_flops)} scan flops, clocks {', '.join(sorted(str(c) for c in clock_ports))}")
print("chain  length  inverted  path cells  clocks")
for chain, data in enumerate(chains):
    if data is None:
        print(f"{chain:5d}  broken")
        continue
    clocks = ", ".join(f"{clock} {count}" for clock, count in sorted(data["clocks"].items()))
    print(f"{chain:5d}  {data['length']:6d}  {'yes' if data['inverted'] else 'no':>8s}  {data['buffers']:10d}  {clocks}")
for problem in problems[:40]:
    print(f"problem: {problem}")
if len(problems) > 40:
    print(f"problem: {len(problems) - 40} more")
if problems:
    fail(f"{len(problems)} structural problems in the scan chains")
if arguments.trace_only:
    print("SCAN TRACE PASS: chains traced, shift not simulated")
    sys.exit(0)

# cell models
# Flops change their output 0.1 ns after the clock, so that a flop behind a zero-delay clock gate or clock buffer
# never samples data that another flop updated at the same edge.


def verilog_expression(function, state=None):
    if "'" in function:
        raise ValueError(f"postfix negation in {function}")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([01])\b", r"1'b\1", expression)
    if state:
        for name, value in state.items():
            expression = re.sub(r"\b" + name + r"\b", value, expression)
    return expression


models_path = os.path.join(arguments.out, "cells.v")
with open(models_path, "w") as file:
    file.write("// generated by scripts/scan_shift.py from the Liberty functions of the cells that the netlist uses\n")
    file.write("`timescale 1ns/1ps\n")
    for cell in sorted(used_cells):
        if cell in model_cells:
            continue
        if cell not in library_cells:
            file.write(f"\nmodule {cell};\nendmodule\n")
            continue
        data = library_cells[cell]
        inputs = inputs_of(cell)
        outputs = outputs_of(cell)
        if not inputs and not outputs:
            file.write(f"\nmodule {cell};\nendmodule\n")
            continue
        file.write(f"\nmodule {cell} ({', '.join(outputs + inputs)});\n")
        for pin in outputs:
            file.write(f"  output {pin};\n")
        for pin in inputs:
            file.write(f"  input {pin};\n")
        if data["gating"]:
            if data["gating"] != "latch_posedge_precontrol":
                fail(f"{cell} is a {data['gating']} clock gate, which has no model here")
            clock = [p for p, d in data["pins"].items() if d["clock_gate_clock_pin"]][0]
            enables = [p for p, d in data["pins"].items() if d["clock_gate_enable_pin"] or d["clock_gate_test_pin"]]
            file.write(f"  reg enable;\n  always @(*)\n    if (!{clock})\n      enable <= {' | '.join(enables)};\n")
            file.write(f"  assign {outputs[0]} = {clock} & enable;\n")
        elif data["ff"]:
            if len(data["ff"]) != 1:
                fail(f"{cell} has {len(data['ff'])} ff groups")
            names, clocked_on, next_state = data["ff"][0]
            state, inverse = [name.strip() for name in names.split(",")]
            if clocked_on != "CLK":
                fail(f"{cell} is clocked on {clocked_on}, only CLK is modelled")
            file.write(f"  reg state;\n  always @(posedge CLK)\n    state <= #0.1 {verilog_expression(next_state)};\n")
            for pin in outputs:
                expression = verilog_expression(data["pins"][pin]["function"], {state: "state", inverse: "~state"})
                file.write(f"  assign {pin} = {expression};\n")
        elif data["latch"] or data["statetable"]:
            fail(f"{cell} is a latch or state table, which has no model here")
        else:
            for pin in outputs:
                function = data["pins"][pin]["function"]
                if function is None:
                    fail(f"{cell} output {pin} has no function")
                file.write(f"  assign {pin} = {verilog_expression(function)};\n")
        file.write("endmodule\n")

chains_path = os.path.join(arguments.out, "chains.txt")
with open(chains_path, "w") as file:
    for data in chains:
        file.write(f"{data['length']} {data['inverted']}\n")

# simulation
macro_files = sorted({model_cells[cell] for cell in used_cells if cell in model_cells})
simulation = os.path.join(arguments.out, "sim")
command = ["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", models_path, *macro_files,
           arguments.netlist, "tb/scan_shift_tb.sv"]
try:
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"iverilog took more than {arguments.timeout} s")
with open(os.path.join(arguments.out, "compile.log"), "w") as file:
    file.write(compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    print(compiled.stderr[-3000:])
    fail("iverilog could not compile the netlist")

cycles = max(data["length"] for data in chains) + arguments.extra_cycles
command = ["vvp", "-n", simulation, f"+chains={chains_path}", f"+cycles={cycles}", f"+seed={arguments.seed}"]
try:
    run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation took more than {arguments.timeout} s")
with open(os.path.join(arguments.out, "sim.log"), "w") as file:
    file.write(run.stdout + run.stderr)
print(run.stdout.strip())
if run.returncode != 0 or not re.search(r"^SHIFT PASS", run.stdout, flags=re.M):
    fail("the shifted pattern did not come out of every chain")
print(f"SCAN SHIFT PASS: {len(chains)} chains, {len(scan_flops)} scan flops, {cycles} shift cycles")
