#!/usr/bin/env python3
# Added function of revision 1

import argparse
import gzip
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def log(message):
    print(f"extract_added: {message}", flush=True)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


class Netlist:
    """A flat gate-level netlist as Yosys or OpenROAD writes it."""

    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.directions = directions
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if len(words) < 2:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                match = re.match(r"(\[(\d+):(\d+)\]\s*)?(\S+)$", words[1].strip())
                names = self.inputs if keyword == "input" else self.outputs
                base = clean(match.group(4))
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        names.add(f"{base}[{bit}]")
                else:
                    names.add(base)
                continue
            if keyword == "wire":
                match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)$", words[1].strip())
                if match:
                    self.widths[clean(match.group(3))] = abs(int(match.group(1)) - int(match.group(2))) + 1
                continue
            if keyword in ("module", "assign", "endmodule") or keyword.startswith("endmodule"):
                if keyword == "assign":
                    raise SystemExit(f"extract_added: FAIL, {path} has an assign statement")
                continue
            match = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", words[1].strip(), flags=re.S)
            if not match:
                continue
            pins = {}
            for pin, net in re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)", match.group(2)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                elif (keyword, pin) not in self.directions and (keyword, f"{pin}[0]") in self.directions:
                    bits = [f"{clean(net)}[{bit}]" for bit in range(self.widths[clean(net)] - 1, -1, -1)]
                else:
                    bits = None
                if bits is not None:
                    for index, bit in enumerate(bits):
                        if bit:
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif clean(net):
                    pins[pin] = clean(net)
            self.cells[clean(match.group(1))] = (keyword, pins)

    def direction(self, cell_type, pin):
        direction = self.directions.get((cell_type, pin))
        if direction is None:
            return "OUTPUT" if pin in OUTPUT_PINS else "INPUT"
        return direction

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(cell_type, pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"extract_added: FAIL, net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        return self.cells[name][0].startswith(("DFF", "SDF"))

    def is_stop(self, name):
        cell_type = self.cells[name][0]
        return cell_type.startswith(("DFF", "SDF", "ICG", "fakeram"))


def function(cell_type):
    """The cell's logic function, without its drive and threshold voltage."""
    match = re.match(r"([A-Za-z0-9]+?)x(p?\d+)", cell_type)
    return match.group(1) if match else cell_type


def structure_hashes(netlist):
    """A hash of each net's cone, with registers, ports and macros named."""
    memo = {}
    sys.setrecursionlimit(1000000)

    def net_hash(net):
        if net in memo:
            return memo[net]
        if net in netlist.inputs:
            text = f"port:{net}"
        elif net not in netlist.driver:
            text = f"open:{net}"
        else:
            name, pin = netlist.driver[net]
            cell_type, pins = netlist.cells[name]
            if netlist.is_stop(name):
                text = f"stop:{name}:{pin}"
            elif function(cell_type) == "BUF":
                memo[net] = net_hash(pins["A"])
                return memo[net]
            else:
                memo[net] = "loop"
                inputs = sorted(f"{p}={net_hash(n)}" for p, n in pins.items()
                                if netlist.direction(cell_type, p) != "OUTPUT")
                text = f"{function(cell_type)}:{pin}(" + ",".join(inputs) + ")"
        memo[net] = hashlib.sha1(text.encode()).hexdigest()
        return memo[net]

    return net_hash


def read_functions(liberty_files):
    """Output pin functions of the kit's cells, as Python expressions."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = expression
    return functions


def endpoints(netlist):
    """Register, clock gate and macro inputs and output ports, each with its net."""
    points = {}
    for name, (cell_type, pins) in netlist.cells.items():
        if not netlist.is_stop(name):
            continue
        for pin, net in pins.items():
            if netlist.direction(cell_type, pin) != "OUTPUT" and pin not in ("CLK", "clk"):
                points[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        points[port] = port
    return points


def leaf_name(netlist, net):
    """The register output, port or macro output at the start of a cone."""
    if net in netlist.inputs:
        return f"port:{net}"
    if net not in netlist.driver:
        return f"open:{net}"
    name, pin = netlist.driver[net]
    if netlist.is_stop(name):
        return f"cell:{name}/{pin}"
    return None


def cone(netlist, net, limit=None):
    """The combinational cells behind a net and the leaves that it reads."""
    cells = []
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = leaf_name(netlist, current)
        if leaf:
            leaves.add(leaf)
            continue
        name, _ = netlist.driver[current]
        cell_type, pins = netlist.cells[name]
        cells.append(name)
        if limit is not None and len(leaves) > limit:
            return cells, leaves
        for pin, input_net in pins.items():
            if netlist.direction(cell_type, pin) != "OUTPUT":
                stack.append(input_net)
    return cells, leaves


def truth_table(netlist, functions, net, variables, mask, memo):
    """The function of a net over the named leaves, as a bit-parallel integer."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        leaf = leaf_name(netlist, current)
        if leaf:
            memo[current] = variables[leaf]
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        cell_type, pins = netlist.cells[name]
        inputs = {p: n for p, n in pins.items() if netlist.direction(cell_type, p) != "OUTPUT"}
        pending = [n for n in inputs.values() if n not in memo]
        if pending:
            stack.extend(pending)
            continue
        if cell_type.startswith("TIEHI"):
            value = mask
        elif cell_type.startswith("TIELO"):
            value = 0
        else:
            expression = functions.get((cell_type, pin))
            if expression is None:
                raise SystemExit(f"extract_added: FAIL, no function for {cell_type}/{pin}")
            value = eval(expression, {}, {p: memo[n] for p, n in inputs.items()}) & mask
        memo[current] = value
        stack.pop()
    return memo[net]


def same_function(new, released, functions, new_net, released_net, leaves):
    """Whether two cones compute the same function of their leaves, by exhaustion."""
    count = len(leaves)
    size = 1 << count
    mask = (1 << size) - 1
    variables = {}
    for index, leaf in enumerate(sorted(leaves)):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        word = 0
        period = block << 1
        # Leaf number index is 1 in the upper half of every 2*block bits
        chunk = pattern
        width = period
        while width < size:
            chunk |= chunk << width
            width <<= 1
        variables[leaf] = chunk & mask
    return (truth_table(new, functions, new_net, variables, mask, {})
            == truth_table(released, functions, released_net, variables, mask, {}))


def port_name(leaf, taps):
    if leaf not in taps:
        taps[leaf] = f"tap_{len(taps)}"
    return taps[leaf]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--exhaustive", type=int, default=22,
                        help="most leaves of a cone that is compared by exhaustion")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    log(f"read {len(functions)} pin functions")
    log(f"reading {args.new}")
    new = Netlist(args.new, directions)
    log(f"reading {args.released}")
    released = Netlist(args.released, directions)
    log(f"reading {args.start}")
    start = Netlist(args.start, directions)
    log(f"{len(new.cells)} cells in the new netlist, {len(released.cells)} in the released one, "
        f"{len(start.cells)} in the start database")

    # Find the new flops by name
    new_flops = sorted(name for name in new.cells if new.is_stop(name) and name not in start.cells)
    for name in new_flops:
        if not new.is_register(name):
            raise SystemExit(f"extract_added: FAIL, new cell {name} ({new.cells[name][0]}) is a clock gate or macro")
    new_leaves = {f"cell:{name}/{pin}" for name in new_flops for pin in ("QN", "Q")}
    log(f"{len(new_flops)} new flops")

    # Find the changed endpoints
    # An endpoint that reads a new flop has changed. Any other endpoint
    # whose cone differs in structure from the release is compared by
    # function over its leaves where it has few enough of them.
    new_points = endpoints(new)
    released_points = endpoints(released)
    new_hash = structure_hashes(new)
    released_hash = structure_hashes(released)
    changed = []
    differ = 0
    equal = 0
    unchecked = []
    for point, net in sorted(new_points.items()):
        if point.split("/")[0] in new_flops or point not in released_points:
            continue
        _, leaves = cone(new, net)
        if leaves & new_leaves:
            changed.append(point)
            continue
        released_net = released_points[point]
        if new_hash(net) == released_hash(released_net):
            continue
        differ += 1
        _, released_leaves = cone(released, released_net, args.exhaustive)
        leaves |= released_leaves
        if len(leaves) > args.exhaustive:
            unchecked.append(point)
        elif same_function(new, released, functions, net, released_net, leaves):
            equal += 1
        else:
            changed.append(point)
    log(f"{differ} endpoints differ in structure from the release: {equal} equal by exhaustion, "
        f"{len(unchecked)} with more than {args.exhaustive} leaves not compared")
    log(f"{len(changed)} changed endpoints: {' '.join(changed)}")

    # Copy the cones of the new flops and the changed endpoints
    cells = set(new_flops)
    for name in new_flops:
        cell_type, pins = new.cells[name]
        for pin, net in pins.items():
            if pin != "CLK" and new.direction(cell_type, pin) != "OUTPUT":
                cells.update(cone(new, net)[0])
    for point in changed:
        cells.update(cone(new, new_points[point])[0])

    # Name the nets of the added function
    # Leaves outside it become input ports with the start object that they
    # stand for, and the changed endpoints output ports with the object
    # that they drive.
    taps = {}
    nets = {}
    drives = {}
    for point in changed:
        nets.setdefault(new_points[point], None)
        drives[point] = new_points[point]
    lines = []
    for name in sorted(cells):
        cell_type, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if name in new_flops and pin == "CLK":
                leaf = f"clock:{net}"
                if net not in ("clk", "pclk"):
                    raise SystemExit(f"extract_added: FAIL, new flop {name} is clocked by {net}")
                local = port_name(leaf, taps)
            else:
                leaf = leaf_name(new, net)
                inside = leaf is None or (leaf.startswith("cell:") and leaf[5:].split("/")[0] in cells)
                if inside:
                    if nets.get(net) is None:
                        nets[net] = f"overload_net_{len([n for n in nets.values() if n])}"
                    local = nets[net]
                else:
                    local = port_name(leaf, taps)
            connections.append(f".{pin}({local})")
        instance = f"\\{name} " if name in new_flops else f"overload_cell_{len(lines)}"
        lines.append(f"  {cell_type} {instance} ({', '.join(connections)});")

    # Check every tap against the start database
    for leaf in taps:
        kind, _, target = leaf.partition(":")
        if kind == "cell" and target.split("/")[0] not in start.cells:
            raise SystemExit(f"extract_added: FAIL, tap {target} is not in the start database")
        if kind == "port" and target not in start.inputs:
            raise SystemExit(f"extract_added: FAIL, input {target} is not in the start database")
        if kind == "open":
            raise SystemExit(f"extract_added: FAIL, the added function reads the undriven net {target}")

    with open(args.out, "w") as out:
        out.write("// Added function of revision 1\n")
        out.write(f"// Generated by eco/extract_added.py from {args.new} against {args.start}; do not edit.\n\n")
        ports = [taps[leaf] for leaf in sorted(taps, key=lambda leaf: int(taps[leaf][4:]))]
        outputs = [f"drive_{index}" for index in range(len(drives))]
        out.write(f"module prach_added ({', '.join(ports + outputs)});\n")
        for leaf in sorted(taps, key=lambda leaf: int(taps[leaf][4:])):
            out.write(f'  (* tap = "{leaf}" *) input {taps[leaf]};\n')
        for index, point in enumerate(sorted(drives)):
            target = f"port:{point}" if "/" not in point else f"cell:{point}"
            out.write(f'  (* drives = "{target}" *) output drive_{index};\n')
        for name in sorted(n for n in nets.values() if n):
            out.write(f"  wire {name};\n")
        out.write("\n".join(lines) + "\n")
        for index, point in enumerate(sorted(drives)):
            out.write(f"  assign drive_{index} = {nets[drives[point]]};\n")
        out.write("endmodule\n")
    flops = len(new_flops)
    log(f"wrote {args.out}: {len(cells)} cells ({flops} flops, {len(cells) - flops} gates), "
        f"{len(taps)} taps, {len(drives)} changed endpoints")


if __name__ == "__main__":
    main()
