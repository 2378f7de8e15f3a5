#!/usr/bin/env python3
"""Functional patch between two synthesised netlists of one design.

Compares the fan-in cone of every register, clock gate and macro input in the old and new netlists, by structure and
with gate and net names left out, and writes the cones of the endpoints that differ as a Tcl patch for eco/patch.tcl.
"""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|\$_(S?DFF|ALDFF|DLATCH|SR))")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\(|\)|\{|\}|,|;|\.|=")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        self.parse(strip_comments(Path(path).read_text()), directions)

    def bits(self, tokens):
        """Bit names of one connection expression, most significant first."""
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if re.match(r"^\d+'", token):
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
                if re.search(r"[xXzZ]", value):
                    result += ["1'bx"] * int(size)
                    index += 1
                    continue
                number = int(value[1:].replace("_", ""), base)
                result += ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
                index += 1
                continue
            name = token[1:] if token.startswith("\\") else token
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    result += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                    index += 6
                else:
                    result.append("%s[%s]" % (name, tokens[index + 2]))
                    index += 4
                continue
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                result += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            else:
                result.append(name)
            index += 1
        return result

    def parse(self, text, directions):
        statements = text.split(";")
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "wire"):
                if tokens[1] == "[":
                    high, low = int(tokens[2]), int(tokens[4])
                    names = [token for token in tokens[6:] if token != ","]
                else:
                    high = low = None
                    names = [token for token in tokens[1:] if token != ","]
                for name in names:
                    name = name[1:] if name.startswith("\\") else name
                    if high is not None:
                        self.widths[name] = (high, low)
                    if keyword != "wire":
                        self.ports[name] = keyword
                continue
            if keyword == "assign":
                equal = tokens.index("=")
                left = self.bits(tokens[1:equal])
                right = self.bits(tokens[equal + 1:])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            master = keyword[1:] if keyword.startswith("\\") else keyword
            name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
            if master not in directions and not master.startswith("$_"):
                raise SystemExit("%s: cell %s of unknown master %s" % (self.path, name, master))
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] != ".":
                    index += 1
                    continue
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self.bits(tokens[index + 3:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
                index = end + 1
            self.cells[name] = (master, pins)

        for port, direction in self.ports.items():
            if port in self.widths:
                continue
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if self.direction(master, pin, directions) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    @staticmethod
    def direction(master, pin, directions):
        if master.startswith("$_"):
            return "OUTPUT" if pin in ("Y", "Q") else "INPUT"
        pins = directions.get(master, {})
        for name in (pin, re.sub(r"\[\d+\]$", "", pin)):
            if name in pins:
                return pins[name]
        raise SystemExit("no direction for %s/%s" % (master, pin))

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not (master.startswith("$_") or master.endswith(("_L", "_R", "_SL")))

    def leaf(self, net):
        """Name of a cone's leaf for a net, or None where a combinational cell drives it."""
        net = self.resolve(net)
        if net.startswith("1'b"):
            return ("const", net)
        if net in self.drivers:
            cell, pin = self.drivers[net]
            if self.is_leaf_cell(cell):
                return ("cell", cell, pin)
            return None
        base = re.sub(r"\[\d+\]$", "", net)
        if self.ports.get(base) == "input":
            return ("port", net)
        return ("undriven", net)

    def endpoints(self):
        """Every input of a register, clock gate or macro, and every output port bit, but clocks."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf_cell(name):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin, self.directions) == "OUTPUT" or pin in ("CLK", "clk", "C"):
                    continue
                result[("cell", name, pin)] = self.resolve(net)
        for port, direction in self.ports.items():
            if direction != "output":
                continue
            if port in self.widths:
                high, low = self.widths[port]
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    result[("port", "%s[%d]" % (port, bit))] = self.resolve("%s[%d]" % (port, bit))
            else:
                result[("port", port)] = self.resolve(port)
        return result

    def signature(self, net, memo):
        net = self.resolve(net)
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = hashlib.sha256(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            cell, out_pin = self.drivers[current]
            master, pins = self.cells[cell]
            inputs = sorted((pin, self.resolve(other)) for pin, other in pins.items()
                            if self.direction(master, pin, self.directions) != "OUTPUT")
            missing = [other for _, other in inputs if other not in memo]
            if missing:
                stack.extend(missing)
                continue
            function = re.sub(r"x\d+[a-z0-9]*_ASAP7_75t_(L|R|SL)$", "", master)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                memo[current] = memo[inputs[0][1]]
            elif function == "INV" and memo[inputs[0][1]].startswith("inv:"):
                memo[current] = memo[inputs[0][1]][4:]
            elif function == "INV":
                memo[current] = "inv:" + memo[inputs[0][1]]
            else:
                text = repr((function, out_pin, [(pin, memo[other]) for pin, other in inputs]))
                memo[current] = hashlib.sha256(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    def evaluate(self, net, memo, leaf_value):
        """Values of a net on the random vectors that leaf_value gives each leaf, as one integer."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = leaf_value(leaf)
                stack.pop()
                continue
            cell, _ = self.drivers[current]
            master, pins = self.cells[cell]
            if not master.startswith("$_"):
                raise SystemExit("cannot evaluate %s (%s)" % (cell, master))
            inputs = {pin: self.resolve(other) for pin, other in pins.items() if pin not in ("Y", "Q")}
            missing = [other for other in inputs.values() if other not in memo]
            if missing:
                stack.extend(missing)
                continue
            value = {pin: memo[other] for pin, other in inputs.items()}
            memo[current] = GATES[master](value) & MASK
            stack.pop()
        return memo[net]

    def cone(self, nets):
        """Combinational cells in the fan-in of the nets, up to leaves."""
        cells = set()
        stack = [self.resolve(net) for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            cell, _ = self.drivers[net]
            cells.add(cell)
            master, pins = self.cells[cell]
            for pin, other in pins.items():
                if self.direction(master, pin, self.directions) != "OUTPUT":
                    stack.append(self.resolve(other))
        return cells


VECTORS = 4096
MASK = (1 << VECTORS) - 1
GATES = {
    "$_BUF_": lambda v: v["A"],
    "$_NOT_": lambda v: ~v["A"],
    "$_AND_": lambda v: v["A"] & v["B"],
    "$_NAND_": lambda v: ~(v["A"] & v["B"]),
    "$_OR_": lambda v: v["A"] | v["B"],
    "$_NOR_": lambda v: ~(v["A"] | v["B"]),
    "$_XOR_": lambda v: v["A"] ^ v["B"],
    "$_XNOR_": lambda v: ~(v["A"] ^ v["B"]),
    "$_ANDNOT_": lambda v: v["A"] & ~v["B"],
    "$_ORNOT_": lambda v: v["A"] | ~v["B"],
    "$_MUX_": lambda v: (v["A"] & ~v["S"]) | (v["B"] & v["S"]),
    "$_NMUX_": lambda v: ~((v["A"] & ~v["S"]) | (v["B"] & v["S"])),
    "$_AOI3_": lambda v: ~((v["A"] & v["B"]) | v["C"]),
    "$_OAI3_": lambda v: ~((v["A"] | v["B"]) & v["C"]),
    "$_AOI4_": lambda v: ~((v["A"] & v["B"]) | (v["C"] & v["D"])),
    "$_OAI4_": lambda v: ~((v["A"] | v["B"]) & (v["C"] | v["D"])),
}


def random_leaves(seed):
    values = {}

    def leaf_value(leaf):
        if leaf[0] == "const":
            return {"1'b0": 0, "1'b1": MASK}.get(leaf[1], 0)
        if leaf not in values:
            digest = hashlib.sha256(("%s %r" % (seed, leaf)).encode()).digest()
            values[leaf] = random.Random(digest).getrandbits(VECTORS)
        return values[leaf]
    return leaf_value


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_generic", help="the start RTL, synthesised to generic gates")
    parser.add_argument("new_generic", help="the changed RTL, synthesised to generic gates")
    parser.add_argument("new_mapped", help="the changed RTL, synthesised by the flow")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco")
    arguments = parser.parse_args()

    # Registers are compared on generic gates, ahead of ABC, because ABC restructures the whole flattened design
    # after any change: 3,432 of 9,932 mapped cones differed for a change of two registers.
    directions = lef_directions(arguments.lef)
    old = Netlist(arguments.old_generic, directions)
    new = Netlist(arguments.new_generic, directions)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    if removed:
        raise SystemExit("endpoints of the start netlist missing from the new one: %s" % removed[:10])
    old_memo = {}
    new_memo = {}
    # Cones that differ in structure are compared on 4,096 random vectors, since some passes ahead of ABC still
    # rebuild arithmetic differently after an unrelated change. This only chooses what to copy: the equivalence
    # check proves the patched netlist against the new synthesis, and a cone taken wrongly for unchanged fails it.
    old_values = {}
    new_values = {}
    old_leaf = random_leaves("start")
    new_leaf = random_leaves("start")
    changed_cells = set()
    differing = 0
    for endpoint, net in sorted(new_endpoints.items()):
        if endpoint in old_endpoints and new.signature(net, new_memo) == old.signature(old_endpoints[endpoint], old_memo):
            continue
        differing += 1
        if endpoint not in old_endpoints or new.evaluate(net, new_values, new_leaf) != \
                old.evaluate(old_endpoints[endpoint], old_values, old_leaf):
            if endpoint[0] == "port":
                raise SystemExit("output port %s changed: the patch handles registers and clock gates only" % endpoint[1])
            changed_cells.add(endpoint[1])
    new_registers = sorted(cell for cell in changed_cells if cell not in old.cells)

    mapped = Netlist(arguments.new_mapped, directions)
    mapped_endpoints = mapped.endpoints()
    changed = []
    for cell in sorted(changed_cells):
        if cell not in mapped.cells:
            raise SystemExit("%s is not in %s" % (cell, arguments.new_mapped))
        master = mapped.cells[cell][0]
        if not SEQUENTIAL.match(master):
            raise SystemExit("macro %s changed: the patch handles registers and clock gates only" % cell)
        changed += [endpoint for endpoint in mapped_endpoints if endpoint[0] == "cell" and endpoint[1] == cell]
    cells = sorted(mapped.cone([mapped_endpoints[endpoint] for endpoint in changed]))
    new = mapped
    new_endpoints = mapped_endpoints

    net_names = {}

    def reference(net):
        net = new.resolve(net)
        leaf = new.leaf(net)
        if leaf is None:
            if net not in net_names:
                net_names[net] = "%s_net_%d" % (arguments.prefix, len(net_names))
            return "new " + net_names[net]
        if leaf[0] == "const":
            raise SystemExit("constant %s in a cone: synthesis ties constants with cells" % net)
        if leaf[0] == "undriven":
            raise SystemExit("undriven net %s in a cone" % net)
        if leaf[0] == "port":
            return "port " + tcl_word(leaf[1])
        if leaf[1] in new_registers:
            return "register " + tcl_word(leaf[1]) + " " + leaf[2]
        return "cell " + tcl_word(leaf[1]) + " " + leaf[2]

    lines = ["# generated by eco/cones.py from %s, %s and %s; not edited by hand"
             % (arguments.old_generic, arguments.new_generic, arguments.new_mapped)]
    lines.append("set patch_registers {")
    for register in new_registers:
        master, pins = new.cells[register]
        clock = new.leaf(pins["CLK"])
        if clock is None or clock[0] not in ("port", "cell"):
            raise SystemExit("%s has no clock from a port or a clock gate" % register)
        clock = "port " + tcl_word(clock[1]) if clock[0] == "port" else "cell %s %s" % (tcl_word(clock[1]), clock[2])
        lines.append("  {%s %s {%s}}" % (tcl_word(register), master, clock))
    lines.append("}")
    lines.append("set patch_cells {")
    for index, cell in enumerate(cells):
        master, pins = new.cells[cell]
        connections = " ".join("{%s {%s}}" % (pin, reference(net)) for pin, net in sorted(pins.items()))
        lines.append("  {%s_cell_%d %s {%s}}" % (arguments.prefix, index, master, connections))
    lines.append("}")
    lines.append("set patch_sinks {")
    for endpoint in changed:
        _, cell, pin = endpoint
        lines.append("  {%s %s {%s}}" % (tcl_word(cell), pin, reference(new_endpoints[endpoint])))
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print("%d endpoints compared, %d differ in structure, %d registers or gates changed in function, %d of them new, "
          "%d cells in their cones" % (len(old_endpoints), differing, len(changed_cells), len(new_registers), len(cells)))
    for endpoint in changed:
        print("changed %s/%s" % endpoint[1:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
