#!/usr/bin/env python3
"""Write the layout edits that rebuild the changed register cones of a new netlist."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.sequential = False

    @property
    def combinational(self):
        return not self.sequential and self.outputs and all(self.outputs.values())


def read_liberty(paths):
    """Cells of the given Liberty files, the first definition of a name winning."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        text = text.replace("\\\n", " ")
        cell = None
        pins = []
        attributes = {}
        depth = 0
        cell_depth = pin_depth = None
        for line in text.splitlines():
            line = line.strip()
            if cell is None:
                match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", line)
                if match:
                    cell = Cell(match.group(1))
                    cell_depth = depth
            elif pin_depth is None and depth == cell_depth + 1:
                match = re.match(r"(pin|bus)\s*\(([^)]*)\)\s*\{", line)
                if match:
                    pins = [name.strip().strip('"') for name in match.group(2).split(",")]
                    attributes = {}
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", line) or \
                        line.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
            elif pin_depth is not None and depth == pin_depth + 1:
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if match:
                    attributes[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                for pin in pins:
                    if attributes.get("direction") == "input":
                        cell.inputs.append(pin)
                    elif attributes.get("direction") in ("output", "inout"):
                        cell.outputs[pin] = attributes.get("function")
                    if attributes.get("clock") == "true":
                        cell.clock_pins.add(pin)
                pin_depth = None
            if cell is not None and depth <= cell_depth:
                cells.setdefault(cell.name, cell)
                cell = None
    return cells


class Expression:
    """Liberty function, compiled to bitwise Python on all rows of a test at once."""

    token_pattern = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text, inputs):
        self.tokens = [name or constant or other
                       for name, constant, other in self.token_pattern.findall(text)]
        self.tokens = [token for token in self.tokens if token.strip()]
        self.inputs = inputs
        self.position = 0
        body = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("unparsed function " + " ".join(self.tokens))
        arguments = ", ".join(["full"] + [f"v{index}" for index in range(len(inputs))])
        self.function = eval(f"lambda {arguments}: {body}")

    def evaluate(self, full, values):
        return self.function(full, *values)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                terms.append(self.parse_unary())
            elif token is not None and (token in ("(", "!", "0", "1") or token in self.inputs):
                terms.append(self.parse_unary())
            else:
                return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def parse_unary(self):
        token = self.take()
        if token == "!":
            value = f"(full ^ {self.parse_unary()})"
        elif token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function " + " ".join(self.tokens))
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "full"
        elif token in self.inputs:
            value = f"v{self.inputs.index(token)}"
        else:
            raise ValueError(f"unknown term {token} in function " + " ".join(self.tokens))
        while self.peek() == "'":
            self.take()
            value = f"(full ^ {value})"
        return value


def row_masks(count):
    rows = 1 << count
    masks = []
    for index in range(count):
        mask = 0
        for row in range(rows):
            if row >> index & 1:
                mask |= 1 << row
        masks.append(mask)
    return (1 << rows) - 1, masks


class Gate:
    """Truth table of one output and the classes of its interchangeable inputs."""

    def __init__(self, cell, output):
        self.expression = Expression(cell.outputs[output], cell.inputs)
        self.inputs = cell.inputs
        full, masks = row_masks(len(self.inputs))
        self.table = self.expression.evaluate(full, masks)
        used = [name for name in self.inputs if self.depends(name)]
        self.passes = None
        if len(used) == 1 and self.table == masks[self.inputs.index(used[0])]:
            self.passes = used[0]
        self.classes = []
        for index, name in enumerate(self.inputs):
            for group in self.classes:
                swapped = list(masks)
                other = self.inputs.index(group[0])
                swapped[index], swapped[other] = swapped[other], swapped[index]
                if self.expression.evaluate(full, swapped) == self.table:
                    group.append(name)
                    break
            else:
                self.classes.append([name])

    def depends(self, name):
        index = self.inputs.index(name)
        for row in range(1 << len(self.inputs)):
            if (self.table >> row & 1) != (self.table >> (row ^ (1 << index)) & 1):
                return True
        return False


# Netlist

class Netlist:
    token_pattern = re.compile(
        r"\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = []
        for escaped, based, name, number, other in self.token_pattern.findall(text):
            if escaped:
                self.tokens.append(("name", escaped))
            elif based:
                self.tokens.append(("based", based))
            elif name:
                self.tokens.append(("name", name))
            elif number:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("other", other))
        self.position = 0
        self.parse()
        del self.tokens

    def fail(self, message):
        sys.exit(f"{self.path}: {message} near token {self.position}")

    def take(self, kind=None, value=None):
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]}")
        self.position += 1
        return token[1]

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def parse(self):
        while self.peek() != "module":
            self.position += 1
        self.take("name", "module")
        self.take("name")
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("other", "=")
                right = self.expression()
                self.take("other", ";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(word)

    def declaration(self, kind):
        high = low = None
        if self.peek() == "[":
            self.take()
            high = int(self.take("number"))
            self.take("other", ":")
            low = int(self.take("number"))
            self.take("other", "]")
        while True:
            name = self.take("name")
            if high is not None:
                self.widths[name] = (high, low)
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                return

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        if kind == "based":
            text = self.take()
            width, value = text.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                self.fail(f"unknown constant {text}")
            number = int(digits, base)
            return [f"1'b{number >> index & 1}" for index in range(int(width) - 1, -1, -1)]
        name = self.take("name")
        if self.peek() == "[":
            self.take()
            high = int(self.take("number"))
            if self.peek() == ":":
                self.take()
                low = int(self.take("number"))
                self.take("other", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("other", "]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def instance(self, cell):
        if self.peek() == "#":
            self.fail("parameterized instance")
        name = self.take("name")
        self.take("other", "(")
        connections = {}
        while self.peek() != ")":
            self.take("other", ".")
            pin = self.take("name")
            self.take("other", "(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take("other", ")")
            connections[pin] = bits
            if self.peek() == ",":
                self.take()
        self.take("other", ")")
        self.take("other", ";")
        self.instances[name] = (cell, connections)


def pin_bits(pin, bits):
    """Names of the single-bit pins behind one connection, most significant first."""
    if len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]


# Random leaf values come in runs. In each run every bus of leaves draws one density of ones for
# all its bits, so that conditions on whole fields (a field all zeros, a carry through a run of
# ones) come up as often as plain random values. The bits of a run are the AND (sparse) or the
# OR (dense) of that many even draws.
DENSITIES = [("even", 1), ("sparse", 3), ("dense", 3), ("sparse", 5), ("dense", 5)]
RUNS = 64


def leaf_bus(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0])


def leaf_values(name, width):
    """Values of one leaf over all runs, width patterns a run; the same name draws the same values."""
    generator = random.Random(name)
    bus = leaf_bus(name)
    value = 0
    for index in range(RUNS):
        kind, draws = random.Random(f"{bus} {index}").choice(DENSITIES)
        run = generator.getrandbits(width)
        for _ in range(draws - 1):
            if kind == "sparse":
                run &= generator.getrandbits(width)
            else:
                run |= generator.getrandbits(width)
        value |= run << (index * width)
    return value


class Graph:
    """Drivers, leaves and end points of a flat netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.endpoints = {}
        self.gates = {}
        missing = set()
        for name, (cell_name, connections) in netlist.instances.items():
            cell = library.get(cell_name)
            if cell is None:
                missing.add(cell_name)
                continue
            for pin, bits in connections.items():
                for bit_pin, net in pin_bits(pin, bits):
                    net = self.resolve(net)
                    if pin in cell.outputs:
                        if net in self.driver:
                            sys.exit(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (name, bit_pin)
                    elif not cell.combinational and pin not in cell.outputs:
                        self.endpoints[f"{name}/{bit_pin}"] = (net, pin in cell.clock_pins)
        if missing:
            sys.exit(f"{netlist.path}: no Liberty for cells {' '.join(sorted(missing))}")
        for port, kind in netlist.ports.items():
            for bit in netlist.bits(port):
                if kind == "input":
                    self.driver[bit] = ("port", bit)
                elif kind == "output":
                    self.endpoints[f"port {bit}"] = (self.resolve(bit), False)
        self.memo = {}
        self.values = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def gate(self, cell_name, output):
        key = (cell_name, output)
        if key not in self.gates:
            self.gates[key] = Gate(self.library[cell_name], output)
        return self.gates[key]

    def leaf(self, net):
        """Leaf name of a net that no combinational cell drives, or None."""
        if net.startswith("1'b"):
            return "constant " + net[3:]
        source = self.driver.get(net)
        if source is None:
            return "undriven " + net
        if source[0] == "port":
            return "port " + source[1]
        instance, pin = source
        cell = self.library[self.netlist.instances[instance][0]]
        if not cell.combinational:
            return f"{instance}/{pin}"
        return None

    def fanin(self, net):
        """Input nets of the gate that drives a net, in the cell's pin order."""
        instance, pin = self.driver[net]
        cell_name, connections = self.netlist.instances[instance]
        nets = []
        for name in self.library[cell_name].inputs:
            bits = connections.get(name, [])
            nets.append(self.resolve(bits[0]) if bits else "1'bz")
        return instance, pin, cell_name, nets

    def digest(self, net):
        """Structural hash of the cone behind a net, with leaves named."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current) if current != "1'bz" else "open"
            if leaf is not None:
                self.memo[current] = hashlib.blake2b(leaf.encode(), digest_size=16).digest()
                stack.pop()
                continue
            instance, pin, cell_name, inputs = self.fanin(current)
            pending = [item for item in inputs if item not in self.memo]
            if pending:
                if len(stack) > 4 * len(self.driver):
                    sys.exit(f"{self.netlist.path}: combinational loop through {instance}")
                stack.extend(pending)
                continue
            gate = self.gate(cell_name, pin)
            values = dict(zip(gate.inputs, (self.memo[item] for item in inputs)))
            if gate.passes:
                self.memo[current] = values[gate.passes]
                stack.pop()
                continue
            parts = [gate.table.to_bytes((gate.table.bit_length() + 7) // 8 + 1, "little"),
                     len(gate.inputs).to_bytes(2, "little")]
            for group in gate.classes:
                parts.append(b"|")
                parts.extend(sorted(values[name] for name in group))
            self.memo[current] = hashlib.blake2b(b"".join(parts), digest_size=16).digest()
            stack.pop()
        return self.memo[net]

    def simulate(self, net, width):
        """Values of a net under random leaf values; a leaf draws the same values in both netlists."""
        full = (1 << (width * RUNS)) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current) if current != "1'bz" else "open"
            if leaf is not None:
                if leaf.startswith("constant"):
                    self.values[current] = full if leaf.endswith("1") else 0
                else:
                    self.values[current] = leaf_values(leaf, width)
                stack.pop()
                continue
            instance, pin, cell_name, inputs = self.fanin(current)
            pending = [item for item in inputs if item not in self.values]
            if pending:
                stack.extend(pending)
                continue
            gate = self.gate(cell_name, pin)
            self.values[current] = gate.expression.evaluate(full, [self.values[item] for item in inputs])
            stack.pop()
        return self.values[net]


# Comparison

def group_names(names):
    """Bus bits as ranges, for the report."""
    groups = defaultdict(list)
    singles = []
    for name in names:
        match = re.match(r"^(.*?)\[(\d+)\](.*)$", name)
        if match:
            groups[(match.group(1), match.group(3))].append(int(match.group(2)))
        else:
            singles.append(name)
    lines = []
    for (head, tail), indices in sorted(groups.items()):
        indices.sort()
        spans = []
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            spans.append(f"{previous}:{start}" if previous != start else f"{start}")
            if index is not None:
                start = previous = index
        lines.append(f"{head}[{','.join(reversed(spans))}]{tail} ({len(indices)} bits)")
    return lines + sorted(singles)


def cone_cells(graph, nets):
    """Combinational instances behind the given nets, and the leaf nets they read."""
    cells = set()
    leaves = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == "1'bz" or graph.leaf(net) is not None:
            leaves.add(net)
            continue
        instance, _, _, inputs = graph.fanin(net)
        cells.add(instance)
        stack.extend(inputs)
    return cells, leaves


def topological(graph, cells):
    order = []
    placed = set()
    netlist = graph.netlist
    driver_of = {}
    for name in cells:
        cell_name, connections = netlist.instances[name]
        for pin in graph.library[cell_name].outputs:
            for bit in connections.get(pin, []):
                driver_of[graph.resolve(bit)] = name
    pending = sorted(cells)
    while pending:
        waiting = []
        for name in pending:
            cell_name, connections = netlist.instances[name]
            sources = [driver_of.get(graph.resolve(bits[0])) for pin, bits in connections.items()
                       if pin in graph.library[cell_name].inputs and bits]
            if all(source is None or source in placed for source in sources):
                order.append(name)
            else:
                waiting.append(name)
        if len(waiting) == len(pending):
            sys.exit("combinational loop in the new cone")
        placed.update(order)
        pending = waiting
    return order


def tcl_path(instance, pin):
    """An instance pin as the timer's path, brackets of the instance name escaped."""
    escaped = instance.replace("[", "\\[").replace("]", "\\]")
    return "{" + f"{escaped}/{pin}" + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the new cells and nets")
    parser.add_argument("--patterns", type=int, default=1024,
                        help="random patterns in each run of the simulation of rebuilt cones")
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Graph(Netlist(args.old), library)
    new = Graph(Netlist(args.new), library)

    old_registers = {name for name, (cell, _) in old.netlist.instances.items()
                     if not library[cell].combinational}
    new_registers = {name for name, (cell, _) in new.netlist.instances.items()
                     if not library[cell].combinational}
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)

    # A cone that synthesis only rebuilt keeps its old gates. Such a cone is judged by random
    # simulation, so a change that it misses is left to the equivalence proof of the layout.
    changed = []
    rebuilt = []
    fewest = None
    for endpoint in sorted(set(old.endpoints) & set(new.endpoints)):
        old_net, _ = old.endpoints[endpoint]
        new_net, _ = new.endpoints[endpoint]
        if old.digest(old_net) == new.digest(new_net):
            continue
        differ = bin(old.simulate(old_net, args.patterns) ^ new.simulate(new_net, args.patterns)).count("1")
        if differ:
            changed.append(endpoint)
            fewest = differ if fewest is None else min(fewest, differ)
        else:
            rebuilt.append(endpoint)
    new_endpoints = sorted(set(new.endpoints) - set(old.endpoints))
    clock_changes = [endpoint for endpoint in changed if new.endpoints[endpoint][1]]

    cells, leaves = cone_cells(new, [new.endpoints[endpoint][0] for endpoint in changed])
    order = topological(new, cells)
    old_cells, _ = cone_cells(old, [old.endpoints[endpoint][0] for endpoint in changed])

    problems = []
    if added_registers:
        problems.append("registers that the layout lacks: " + ", ".join(group_names(added_registers)))
    if new_endpoints:
        problems.append("end points that the layout lacks: " + ", ".join(group_names(new_endpoints)))
    if clock_changes:
        problems.append("clock pins with another source: " + ", ".join(clock_changes))
    for endpoint in changed:
        if endpoint.startswith("port "):
            problems.append(f"output {endpoint[5:]} changed; the edits rewire register and macro pins only")
    for net in leaves:
        leaf = new.leaf(net) if net != "1'bz" else "open"
        if leaf.startswith("undriven") or leaf == "open":
            problems.append(f"the new cone reads an {leaf} input")

    # Report
    by_type = defaultdict(int)
    for name in cells:
        by_type[new.netlist.instances[name][0]] += 1
    leaf_kinds = defaultdict(int)
    for net in leaves:
        leaf = new.leaf(net)
        leaf_kinds["port" if leaf.startswith("port ") else "constant" if leaf.startswith("constant")
                   else "register or macro"] += 1
    with open(args.report, "w") as report:
        report.write(f"old netlist {args.old}\nnew netlist {args.new}\n")
        report.write(f"end points compared {len(set(old.endpoints) & set(new.endpoints))}\n")
        report.write(f"end points rebuilt by synthesis with the same simulated function {len(rebuilt)}\n")
        report.write(f"end points changed {len(changed)}")
        if changed:
            report.write(f", the least of them in {fewest} of {args.patterns * RUNS} random patterns")
        report.write("\n")
        for line in group_names(changed):
            report.write(f"  {line}\n")
        report.write(f"registers only in the new netlist {len(added_registers)}\n")
        for line in group_names(added_registers):
            report.write(f"  {line}\n")
        report.write(f"registers only in the old netlist {len(removed_registers)}\n")
        for line in group_names(removed_registers):
            report.write(f"  {line}\n")
        report.write(f"new cone cells {len(cells)}\n")
        for name, count in sorted(by_type.items()):
            report.write(f"  {name} {count}\n")
        report.write("new cone leaves " + ", ".join(f"{count} {kind}" for kind, count in
                                                     sorted(leaf_kinds.items())) + "\n")
        report.write(f"old cone cells {len(old_cells)} (shared ones stay in the layout)\n")
        for problem in problems:
            report.write(f"error: {problem}\n")
    if problems:
        sys.exit("\n".join(problems))
    if not changed:
        sys.exit("no register cone differs between the two netlists")

    # Edits
    netlist = new.netlist
    names = {}
    used_names = set()

    def unique(name):
        base = args.prefix + (re.sub(r"\W+", "_", name).strip("_") or "x")
        candidate = base
        index = 1
        while candidate in used_names:
            candidate = f"{base}_{index}"
            index += 1
        used_names.add(candidate)
        return candidate

    lines = ["# Cone edits of the changed registers, generated from the two synthesized netlists", ""]
    lines.append("# Leaves")
    reference = {}
    ties = {}
    for index, net in enumerate(sorted(leaves)):
        leaf = new.leaf(net)
        if leaf.startswith("constant"):
            value = leaf.split()[1]
            ties[net] = value
            continue
        variable = f"carrier_leaf({index})"
        if leaf.startswith("port "):
            lines.append(f"set {variable} [get_nets -of_objects [get_ports {{{leaf[5:]}}}]]")
        else:
            instance, pin = leaf.rsplit("/", 1)
            lines.append(f"set {variable} [get_nets -of_objects [get_pins {tcl_path(instance, pin)}]]")
        reference[net] = "$" + variable

    lines.append("")
    lines.append("# Cells")
    for name in order:
        names[name] = unique(name)
        lines.append(f"make_instance {names[name]} {netlist.instances[name][0]}")
    if ties:
        # Constants take the tie cells that the new netlist itself uses.
        tie_cells = {}
        for cell_name in sorted({cell for cell, _ in netlist.instances.values()}):
            cell = library[cell_name]
            if cell.combinational and not cell.inputs and len(cell.outputs) == 1:
                pin, function = next(iter(cell.outputs.items()))
                if function.strip() in ("0", "1"):
                    tie_cells.setdefault(function.strip(), (cell_name, pin))
        for net, value in sorted(ties.items()):
            if value not in tie_cells:
                sys.exit(f"no tie cell in the Liberty for a constant {value}")
            cell_name, pin = tie_cells[value]
            tie = unique(f"tie{value}")
            tie_net = unique(f"tie{value}_net")
            lines.append(f"make_instance {tie} {cell_name}")
            lines.append(f"make_net {tie_net}")
            lines.append(f"connect_pin {tie_net} {tie}/{pin}")
            reference[net] = tie_net

    lines.append("")
    lines.append("# Nets")
    for name in order:
        cell_name, connections = netlist.instances[name]
        for pin in library[cell_name].outputs:
            bits = connections.get(pin, [])
            if not bits:
                continue
            net = new.resolve(bits[0])
            reference[net] = unique("n" + net)
            lines.append(f"make_net {reference[net]}")
            lines.append(f"connect_pin {reference[net]} {names[name]}/{pin}")
    for name in order:
        cell_name, connections = netlist.instances[name]
        for pin in library[cell_name].inputs:
            net = new.resolve(connections[pin][0])
            lines.append(f"connect_pin {reference[net]} {names[name]}/{pin}")

    lines.append("")
    lines.append("# Changed end points")
    for endpoint in changed:
        instance, pin = endpoint.rsplit("/", 1)
        path = tcl_path(instance, pin)
        net = new.endpoints[endpoint][0]
        lines.append(f"disconnect_pin [get_nets -of_objects [get_pins {path}]] [get_pins {path}]")
        lines.append(f"connect_pin {reference[net]} [get_pins {path}]")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())


if __name__ == "__main__":
    main()
