#!/usr/bin/env python3
import argparse
import collections
import gzip
import heapq
import json
import os
import random
import re
import sys
import time

WIDTH = 16384                    # random patterns, one bit each
MASK = (1 << WIDTH) - 1
# A net that is 1 (or 0) in fewer patterns than this is too close to a constant for its signature
# to identify it, so the search never cuts there and copies its driver instead.
RELIABLE_COUNT = 48
CELL_PREFIX = "reserve_eco_cell_"
NET_PREFIX = "reserve_eco_net_"


def fail(message):
    print(f"reserve patch FAIL: {message}")
    sys.exit(1)


# LIBERTY
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = 0
    names = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(M ^ {primary()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(text)
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            names.add(token)
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        result = primary()
        while peek() == "*" or (peek() is not None and peek() not in "+^)"):
            if peek() == "*":
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() == "+":
            take()
            result = f"({result} | {exclusive()})"
        return result

    body = expression()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v, M=MASK: {body}"), names


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        starts = [m for m in re.finditer(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            chunk = text[match.end():end]
            name = match.group(1)
            sequential = re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", chunk, re.M)
            pins = [m for m in re.finditer(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', chunk, re.M)]
            inputs, outputs = [], {}
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(chunk)
                pin_text = chunk[pin.end():pin_end]
                direction = re.search(r"^\s*direction\s*:\s*(\w+)", pin_text, re.M)
                function = re.search(r'^\s*function\s*:\s*"([^"]*)"', pin_text, re.M)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            if sequential or not outputs or any(f is None for f in outputs.values()):
                cells.setdefault(name, {"combinational": False, "inputs": inputs, "outputs": list(outputs)})
                continue
            compiled = {}
            for pin, function in outputs.items():
                compiled[pin], used = compile_function(function)
                if not used <= set(inputs):
                    cells[name] = {"combinational": False, "inputs": inputs, "outputs": list(outputs)}
                    break
            else:
                cells[name] = {"combinational": True, "inputs": inputs, "outputs": list(outputs),
                               "functions": compiled, "texts": outputs}
    return cells


# A one-output cell of the same pins and threshold with the opposite function, the drive nearest
# first, for each cell that has one. Hold buffers are left out, since they are slow on purpose.
def complement_cells(cells):
    def drive(name):
        match = re.search(r"x(p?)(\d+)[a-z]*_", name)
        if not match:
            return 1.0
        return float("0." + match.group(2)) if match.group(1) else float(match.group(2))

    tables = collections.defaultdict(list)
    keys = {}
    for name, cell in cells.items():
        if not cell.get("combinational") or len(cell["outputs"]) != 1 or len(cell["inputs"]) > 6:
            continue
        pins = tuple(sorted(cell["inputs"]))
        size = 1 << len(pins)
        patterns = {pin: sum(1 << row for row in range(size) if row >> index & 1)
                    for index, pin in enumerate(pins)}
        table = cell["functions"][cell["outputs"][0]](patterns) & ((1 << size) - 1)
        threshold = name.rsplit("_", 1)[-1]
        keys[name] = (pins, table ^ ((1 << size) - 1), threshold, cell["outputs"][0])
        if not name.startswith("HB"):
            tables[(pins, table, threshold, cell["outputs"][0])].append(name)
    result = {}
    for name, key in keys.items():
        choices = tables.get(key)
        if choices:
            result[name] = min(choices, key=lambda other: (abs(drive(other) - drive(name)), other))
    return result


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.insts = {}                      # name -> (master, {pin: net})
        self.alias = {}
        self.ports = []                      # (direction, name, msb, lsb) as declared
        self.read(path, cells)
        self.index()

    def read(self, path, cells):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]
        position = 0

        def name_at():
            nonlocal position
            name = tokens[position]
            position += 1
            if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
                name = f"{name}[{tokens[position + 1]}]"
                position += 3
            return name

        def expression():
            nonlocal position
            if tokens[position] == ")":
                return []
            if tokens[position] == "{":
                position += 1
                items = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    items.extend(expression())
                position += 1
                return items
            token = tokens[position]
            if re.fullmatch(r"\d+'[bB][01]+", token):
                position += 1
                bits = token.split("'")[1][1:]
                return ["1'b" + bit for bit in bits]
            return [name_at()]

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                self.top = tokens[position + 1]
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    name = tokens[position]
                    position += 1
                    if token in ("input", "output"):
                        self.ports.append((token, name, msb, lsb))
                        bits = [name] if msb is None else [f"{name}[{i}]" for i in
                                                           range(max(msb, lsb), min(msb, lsb) - 1, -1)]
                        (self.inputs if token == "input" else self.outputs).extend(bits)
                position += 1
            elif token == "assign":
                position += 1
                left = expression()
                position += 1                # =
                right = expression()
                position += 1                # ;
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif token == "endmodule":
                position += 1
            else:
                master = token
                name = tokens[position + 1]
                position += 3                # master, name, (
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]   # after the dot
                    position += 3                # . pin (
                    nets = expression()
                    position += 1                # )
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    elif nets:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                position += 2                    # ) ;
                if master not in cells:
                    fail(f"{path}: no Liberty cell {master} for {name}")
                self.insts[name] = (master, pins)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def index(self):
        self.driver = {}                     # net -> (inst, pin)
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = CELLS[master]
            for pin, net in list(pins.items()):
                net = self.net(net)
                pins[pin] = net
                base_pin = pin.split("[")[0]
                if base_pin in cell["outputs"] or pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_net = {}
        for port in self.inputs:
            self.port_net[port] = self.net(port)
            self.driver.setdefault(self.net(port), ("port", port))
        for port in self.outputs:
            net = self.net(port)
            self.port_net[port] = net
            self.loads[net].append(("port", port))

    def is_box(self, inst):
        return not CELLS[self.insts[inst][0]]["combinational"]

    # The sources of a netlist are its input ports and the outputs of flops, clock gates and SRAMs,
    # and its sinks are their inputs and the output ports.
    def sinks(self):
        result = {}
        for name, (master, pins) in self.insts.items():
            if CELLS[master]["combinational"]:
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] not in CELLS[master]["outputs"]:
                    result[f"{name}/{pin}"] = net
        for port in self.outputs:
            result[f"port:{port}"] = self.port_net[port]
        return result

    def order(self):
        pending = {}
        ready = []
        for name, (master, pins) in self.insts.items():
            if not CELLS[master]["combinational"]:
                continue
            count = 0
            for pin in CELLS[master]["inputs"]:
                net = pins.get(pin)
                if net is not None and net in self.driver and self.driver[net][0] != "port" \
                        and CELLS[self.insts[self.driver[net][0]][0]]["combinational"]:
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            master, pins = self.insts[name]
            for pin in CELLS[master]["outputs"]:
                net = pins.get(pin)
                for load, _ in self.loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(result) != len(pending):
            fail(f"{self.path}: combinational loop through {len(pending) - len(result)} cells")
        return result


# Patterns given on the command line, such as the witnesses of an earlier difference, take the
# lowest bits, and random bits fill the rest.
PATTERNS = []


def source_value(key, fixed):
    if key in fixed:
        return fixed[key]
    value = random.Random(key).getrandbits(WIDTH)
    for bit, pattern in enumerate(PATTERNS):
        if key in pattern:
            value = (value & ~(1 << bit)) | (pattern[key] << bit)
    return value


# VERILOG
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def write_verilog(netlist, path):
    bus_bits = set()
    for direction, name, msb, lsb in netlist.ports:
        if msb is not None:
            bus_bits.update(f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1))

    def word(net):
        if net in ("1'b0", "1'b1") or SIMPLE_NAME.match(net) or net in bus_bits:
            return net
        return "\\" + net + " "

    port_nets = set(netlist.inputs) | set(netlist.outputs)
    wires = set()
    for master, pins in netlist.insts.values():
        wires.update(net for net in pins.values() if net is not None)
    wires -= port_nets
    wires -= {"1'b0", "1'b1"}
    with open(path, "w") as out:
        out.write(f"module {netlist.top}({', '.join(name for _, name, _, _ in netlist.ports)});\n")
        for direction, name, msb, lsb in netlist.ports:
            width = "" if msb is None else f"[{msb}:{lsb}] "
            out.write(f"  {direction} {width}{name};\n")
        for net in sorted(wires):
            out.write(f"  wire {word(net)};\n")
        for port in netlist.outputs:
            net = netlist.port_net[port]
            if net != port:
                out.write(f"  assign {word(port)} = {word(net)};\n")
        for name, (master, pins) in netlist.insts.items():
            connections = ", ".join(f".{pin}({word(net)})" for pin, net in pins.items()
                                    if net is not None and "[" not in pin)
            buses = collections.defaultdict(dict)
            for pin, net in pins.items():
                if net is not None and "[" in pin:
                    bus, bit = pin[:-1].split("[")
                    buses[bus][int(bit)] = net
            for bus, bits in buses.items():
                items = ", ".join(word(bits[bit]) for bit in sorted(bits, reverse=True))
                connections += (", " if connections else "") + f".{bus}({{{items}}})"
            out.write(f"  {master} {word(name)} ({connections});\n")
        out.write("endmodule\n")


def simulate(netlist, order, fixed, overrides=None):
    values = {"1'b0": 0, "1'b1": MASK}
    for port in netlist.inputs:
        values[netlist.port_net[port]] = source_value(f"port:{port}", fixed)
    for name, (master, pins) in netlist.insts.items():
        if CELLS[master]["combinational"]:
            continue
        for pin in CELLS[master]["outputs"]:
            for key, net in pins.items():
                if key.split("[")[0] == pin:
                    values[net] = source_value(f"{name}/{key}", fixed)
    if overrides:
        values.update(overrides)
    for name in order:
        master, pins = netlist.insts[name]
        cell = CELLS[master]
        inputs = {pin: values.get(pins.get(pin), 0) for pin in cell["inputs"]}
        for pin, function in cell["functions"].items():
            net = pins.get(pin)
            if net is not None and (not overrides or net not in overrides):
                values[net] = function(inputs)
    return values


def reliable(value):
    ones = bin(value).count("1")
    return RELIABLE_COUNT <= ones <= WIDTH - RELIABLE_COUNT


def forward_cone(netlist, start_nets, sink_keys):
    seen = set(start_nets)
    stack = list(start_nets)
    reached = set()
    while stack:
        net = stack.pop()
        for inst, pin in netlist.loads.get(net, []):
            if inst == "port":
                reached.add(f"port:{pin}")
                continue
            master, pins = netlist.insts[inst]
            if not CELLS[master]["combinational"]:
                reached.add(f"{inst}/{pin}")
                continue
            for out in CELLS[master]["outputs"]:
                net_out = pins.get(out)
                if net_out is not None and net_out not in seen:
                    seen.add(net_out)
                    stack.append(net_out)
    return reached & sink_keys, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--places", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--attempts", type=int, default=1)
    parser.add_argument("--cut", choices=["earliest", "cover"], default="cover")
    parser.add_argument("--patterns", help="JSON lines, each a map of sources to 0 or 1")
    parser.add_argument("--patched", help="the patched base netlist, written as Verilog")
    parser.add_argument("--prefix", default="reserve_eco", help="start of every new cell and net name")
    parser.add_argument("--keep-buffers", action="store_true",
                        help="re-drive the input of a base buffer or inverter that drives a re-driven net")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    start = time.time()
    sys.setrecursionlimit(20000)
    verbose = args.verbose

    global CELLS, CELL_PREFIX, NET_PREFIX
    CELLS = read_liberty(args.liberty)
    CELL_PREFIX = f"{args.prefix}_cell_"
    NET_PREFIX = f"{args.prefix}_net_"
    if args.patterns and os.path.exists(args.patterns):
        with open(args.patterns) as stream:
            PATTERNS.extend(json.loads(line) for line in stream if line.strip())
        if len(PATTERNS) > WIDTH:
            fail(f"{len(PATTERNS)} patterns in {args.patterns}, more than {WIDTH}")
        print(f"read {len(PATTERNS)} patterns from {args.patterns}")
    complements = complement_cells(CELLS)
    base = Netlist(args.base, CELLS)
    new = Netlist(args.new, CELLS)
    print(f"read {len(base.insts)} base and {len(new.insts)} new instances in {time.time() - start:.0f} s")

    places = {}
    with open(args.places) as stream:
        for line in stream:
            name, master, x, y, status = line.split()
            places[name.replace("\\", "")] = (float(x), float(y))

    # SOURCES AND SINKS
    base_sinks = base.sinks()
    new_sinks = new.sinks()
    common = set(base_sinks) & set(new_sinks)
    new_boxes = [name for name in new.insts if new.is_box(name) and name not in base.insts]
    gone_boxes = [name for name in base.insts if base.is_box(name) and name not in new.insts
                  and CELLS[base.insts[name][0]]["outputs"]]
    for name in new_boxes:
        master = new.insts[name][0]
        if not re.match(r"DFFHQNx\d_ASAP7_75t_[A-Z]+$", master):
            fail(f"new {master} {name}: only new flops can be added")
    if gone_boxes:
        fail(f"{len(gone_boxes)} flops, clock gates or SRAMs of the base are gone, such as {gone_boxes[:3]}")
    print(f"sinks: {len(common)} in both netlists, new registers: {new_boxes}")

    # SIGNATURES
    fixed = {"port:scan_en": 0}
    base_order = base.order()
    new_order = new.order()
    base_values = simulate(base, base_order, fixed)
    new_values = simulate(new, new_order, fixed)

    changed = sorted(key for key in common if base_values.get(base_sinks[key], 0) != new_values.get(new_sinks[key], 0))
    print(f"sinks whose function changed: {len(changed)}")

    new_sources = set()
    for name in new_boxes:
        for pin, net in new.insts[name][1].items():
            if pin in CELLS[new.insts[name][0]]["outputs"]:
                new_sources.add(net)
    _, tainted = forward_cone(new, new_sources, set(new_sinks))

    # The new registers held at the value that turns the new logic off make the new netlist equal to
    # the base on the nets that the change re-drives, so those nets are found by signature there.
    best = None
    for value in (0, MASK):
        disabled_fixed = dict(fixed)
        for name in new_boxes:
            for pin in CELLS[new.insts[name][0]]["outputs"]:
                disabled_fixed[f"{name}/{pin}"] = value
        values = simulate(new, new_order, disabled_fixed)
        matched = sum(1 for key in changed if values.get(new_sinks[key], 0) == base_values.get(base_sinks[key], 0))
        if best is None or matched > best[0]:
            best = (matched, values)
    disabled_values = best[1]
    print(f"sinks equal to the base with the new registers off: {best[0]} of {len(changed)}")

    by_value = collections.defaultdict(list)
    for net, value in base_values.items():
        if net in base.driver:
            by_value[value].append(net)

    base_sink_keys = set(base_sinks)
    common_keys = common

    def base_position(net):
        inst = base.driver.get(net, ("port", ""))[0]
        return places.get(inst)

    def distance(a, b):
        if a is None or b is None:
            return 1e9
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # A base buffer or inverter: its input pin and whether it inverts.
    def repeater(inst):
        master = base.insts[inst][0]
        cell = CELLS.get(master, {})
        if not cell.get("combinational") or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return None
        pin = cell["inputs"][0]
        text = cell["texts"][cell["outputs"][0]].replace(" ", "").strip("()")
        if text == pin:
            return pin, False
        if text in (f"!{pin}", f"{pin}'", f"!({pin})"):
            return pin, True
        return None

    # RE-DRIVEN NETS
    # A tainted net of the new netlist whose value with the new registers off is that of a base net
    # takes over that base net when every sink that the base net reaches is one that it reaches too.
    cone_cache = {}

    def new_sinks_of(net):
        if net not in cone_cache:
            cone_cache[net] = forward_cone(new, [net], common_keys)[0]
        return cone_cache[net]

    # Nets of the new netlist with one function are copies of each other, so their sinks count
    # together.
    copies = collections.defaultdict(list)
    for net in tainted:
        if net in new_values:
            copies[new_values[net]].append(net)

    base_reach_cache = {}
    candidate_cache = {}

    def candidate(net):
        if net not in candidate_cache:
            candidate_cache[net] = find_candidate(net)
        return candidate_cache[net]

    def find_candidate(net):
        value = disabled_values.get(net)
        if value is None or not reliable(value):
            return None
        reach = set(new_sinks_of(net))
        if args.cut == "cover":
            for copy in copies[new_values[net]]:
                reach |= new_sinks_of(copy)
        # The base may hold the net in several copies, or as its complement, that share its sinks.
        # Every copy whose sinks all lie among the new net's is a choice, the largest first.
        choices = []
        for polarity, match in ((1, value), (0, MASK ^ value)):
            for base_net in by_value.get(match, []):
                driver = base.driver[base_net]
                if driver[0] == "port" or base.is_box(driver[0]):
                    continue
                base_reach, _ = forward_cone(base, [base_net], base_sink_keys)
                base_reach &= common_keys
                if base_reach and base_reach <= reach:
                    base_reach_cache[base_net] = base_reach
                    choices.append((len(base_reach), polarity, base_net))
        return sorted(choices, reverse=True), reach

    # A re-driven net whose base logic below it does not take the new function (it may rest on
    # don't-cares of the old one) shows as a sink that still differs. Such nets are given up, and
    # the search goes on past them.
    def build(banned, final):
        redrive = {}                         # new net -> base net that carries it
        extra = {}                           # new net -> further base copies (net, polarity)
        used = set()
        covered = set()
        uncovered_sinks = set()
        visited = set(new_sources)
        frontier = []
        for net in new_sources:
            heapq.heappush(frontier, (-1, net))
        while frontier:
            _, net = heapq.heappop(frontier) if args.cut == "cover" else frontier.pop()
            for inst, pin in new.loads.get(net, []):
                if inst == "port" or new.is_box(inst):
                    key = f"port:{pin}" if inst == "port" else f"{inst}/{pin}"
                    uncovered_sinks.add(key)
                    continue
                master, pins = new.insts[inst]
                for out in CELLS[master]["outputs"]:
                    net_out = pins.get(out)
                    if net_out is None or net_out in visited:
                        continue
                    visited.add(net_out)
                    found = None if net_out in banned else candidate(net_out)
                    reach = found[1] if found else new_sinks_of(net_out)
                    targets = []
                    gained = set()
                    if found and args.cut == "earliest":
                        exact = [(size, base_net) for size, polarity, base_net in found[0]
                                 if polarity and base_net not in used and base_reach_cache[base_net] - covered]
                        if exact:
                            base_net = max(exact)[1]
                            targets = [(base_net, 1)]
                            gained = set(base_reach_cache[base_net])
                    elif found:
                        # Each copy that adds sinks not yet covered is taken. The search goes on
                        # below the net while some of its sinks are still uncovered.
                        for size, polarity, base_net in found[0]:
                            fresh = base_reach_cache[base_net] - covered - gained
                            if fresh and base_net not in used:
                                targets.append((base_net, polarity))
                                gained |= base_reach_cache[base_net]
                        targets.sort(key=lambda target: -target[1])
                    if targets:
                        redrive[net_out] = targets[0][0] if targets[0][1] else None
                        extra[net_out] = targets if redrive[net_out] is None else targets[1:]
                        used.update(base_net for base_net, _ in targets)
                        covered |= gained
                    if not reach <= covered:
                        if args.cut == "cover":
                            heapq.heappush(frontier, (new_rank.get(inst, 0), net_out))
                        else:
                            frontier.append((0, net_out))
        print(f"re-driven base nets: {len(redrive)}, sinks reached past them: {len(uncovered_sinks)}")

        # Base nets below a re-driven net change with it, so they can't serve as cut points.
        _, dirty = forward_cone(base, list(used), base_sink_keys)

        # PATCH
        cells = []                           # (name, master, {pin: net}, anchor)
        nets_created = []
        mapped = {}                          # new net -> patch net or base net
        counter = [0]

        def new_net():
            counter[0] += 1
            name = f"{NET_PREFIX}{counter[0]}"
            nets_created.append(name)
            return name

        inverter = "INVx1_ASAP7_75t_R"
        buffer = "BUFx2_ASAP7_75t_R"

        def resolve(net, anchor):
            if net in ("1'b0", "1'b1"):
                fail(f"constant input {net} in the copied logic")
            if net in redrive:
                return redrive[net]
            if net in mapped:
                return mapped[net]
            driver = new.driver.get(net)
            if driver is None:
                fail(f"net {net} of the new netlist has no driver")
            if driver[0] == "port":
                mapped[net] = base.port_net[driver[1]]
                return mapped[net]
            if new.is_box(driver[0]):
                if driver[0] in base.insts:
                    base_net = base.insts[driver[0]][1].get(driver[1])
                    if base_net is None:
                        fail(f"{driver[0]}/{driver[1]} is unconnected in the base")
                    mapped[net] = base_net
                else:
                    mapped[net] = new_net()
                return mapped[net]
            value = new_values.get(net)
            if net not in tainted and value is not None and reliable(value):
                choices = [b for b in by_value.get(value, []) if b not in dirty]
                if choices:
                    mapped[net] = min(choices, key=lambda b: distance(base_position(b), anchor))
                    return mapped[net]
                choices = [b for b in by_value.get(MASK ^ value, []) if b not in dirty]
                if choices:
                    source = min(choices, key=lambda b: distance(base_position(b), anchor))
                    output = new_net()
                    cells.append((f"{CELL_PREFIX}{len(cells) + 1}", inverter, {"A": source, "Y": output}, anchor))
                    mapped[net] = output
                    return output
            copy_driver(net, anchor, {})
            return mapped[net]

        def copy_driver(net, anchor, forced, invert=False):
            inst, _ = new.driver[net]
            master, pins = new.insts[inst]
            if invert:
                master = complements[master]
            connections = {}
            for pin in CELLS[master]["outputs"]:
                out_net = pins.get(pin)
                if out_net is None:
                    continue
                if out_net in forced:
                    connections[pin] = forced[out_net]
                else:
                    connections[pin] = mapped.get(out_net) or new_net()
                mapped[out_net] = connections[pin]
            for pin in CELLS[master]["inputs"]:
                if pins.get(pin) is not None:
                    connections[pin] = resolve(pins[pin], anchor)
            cells.append((f"{CELL_PREFIX}{len(cells) + 1}", master, connections, anchor))
    
        rewired = []                         # (base sink instance, pin, net)
        redriven = []                        # (base net, old driver, old pin)
        box_inputs = {}                      # (new register, pin) -> net copied straight

        def sink_anchor(key):
            inst = key.split("/")[0]
            return places.get(inst)

        # A net kept only as its complement in the base gets a net of its own.
        own = set()
        for net in extra:
            if redrive[net] is None:
                redrive[net] = new_net()
                own.add(net)
        for net, targets in sorted(extra.items()):
            base_net = redrive[net]
            if net in own:
                anchor = places.get(base.driver[targets[0][0]][0])
                copy_driver(net, anchor, {net: base_net})
            else:
                driver_inst, driver_pin = base.driver[base_net]
                anchor = places.get(driver_inst)
                kept = repeater(driver_inst) if args.keep_buffers else None
                master = new.insts[new.driver[net][0]][0]
                if kept and kept[1] and (len(CELLS[master]["outputs"]) != 1 or master not in complements):
                    kept = None
                feed, feed_inverted = base_net, False
                if kept:
                    # The base's buffer or inverter keeps driving its fan-out, and the copied logic,
                    # with its last cell complemented ahead of an inverter, drives only its input,
                    # where it would otherwise drive the whole fan-out with its own small output.
                    feed, feed_inverted = new_net(), kept[1]
                    copy_driver(net, anchor, {net: feed}, invert=feed_inverted)
                    rewired.append((driver_inst, kept[0], feed))
                else:
                    copy_driver(net, anchor, {net: base_net})
                    redriven.append((base_net, driver_inst, driver_pin, net))
            for copy_net, polarity in targets:
                copy_driver_inst, copy_driver_pin = base.driver[copy_net]
                kept = repeater(copy_driver_inst) if args.keep_buffers and net not in own else None
                if kept and (kept[1] != feed_inverted) == (not polarity):
                    rewired.append((copy_driver_inst, kept[0], feed))
                    continue
                master = buffer if polarity else inverter
                cells.append((f"{CELL_PREFIX}{len(cells) + 1}", master, {"A": base_net, "Y": copy_net},
                              places.get(copy_driver_inst)))
                redriven.append((copy_net, copy_driver_inst, copy_driver_pin, net))

        # Sinks that changed and are not fed through a re-driven net get their new logic straight.

        def base_sink_pin(key):
            if key.startswith("port:"):
                return None
            inst, pin = key.split("/", 1)
            return inst, pin

        def apply_sink(key, anchor):
            net = new_sinks[key]
            if net in redrive:
                target = redrive[net]
            else:
                target = resolve(net, anchor)
            pin = base_sink_pin(key)
            if pin is None:
                fail(f"output port {key} changed, which the patch does not handle")
            # A new register's input that still differs takes its logic copied straight, past any
            # re-driven net.
            if pin[0] not in base.insts:
                copy_net = new_net()
                copy_driver(net, anchor, {net: copy_net})
                box_inputs[pin] = copy_net
                return
            if base.insts[pin[0]][1].get(pin[1]) != target:
                rewired.append((pin[0], pin[1], target))

        def evaluate():
            overrides_net = {}
            # Build the patched base as a netlist of its own and simulate it.
            insts = {name: (master, dict(pins)) for name, (master, pins) in base.insts.items()}
            for base_net, driver_inst, driver_pin, _ in redriven:
                insts[driver_inst][1][driver_pin] = f"{NET_PREFIX}dead_{driver_inst}_{driver_pin}"
            for inst, pin, net in rewired:
                insts[inst][1][pin] = net
            for name, master, connections, _ in cells:
                insts[name] = (master, dict(connections))
            for name in new_boxes:
                master, pins = new.insts[name]
                connections = {}
                for pin, net in pins.items():
                    if new.driver.get(net, ("", ""))[0] == "port":
                        connections[pin] = base.port_net[new.driver[net][1]]
                    else:
                        connections[pin] = box_inputs.get((name, pin)) or redrive.get(net) or mapped.get(net)
                insts[name] = (master, connections)
            patched = Netlist.__new__(Netlist)
            patched.path = "patched base"
            patched.inputs = base.inputs
            patched.outputs = base.outputs
            patched.insts = insts
            patched.alias = base.alias
            patched.ports = base.ports
            patched.top = base.top
            patched.index()
            values = simulate(patched, patched.order(), fixed)
            sinks = patched.sinks()
            wrong = sorted(key for key in new_sinks if key in sinks
                           and values.get(sinks[key], 0) != new_values.get(new_sinks[key], 0)
                           and not key.endswith("/SI") and not key.endswith("/SE"))
            return wrong, patched

        # new flops' inputs
        for name in new_boxes:
            master, pins = new.insts[name]
            for pin in CELLS[master]["inputs"]:
                if pin == "CLK":
                    continue
                net = pins[pin]
                if net in redrive:
                    mapped[net] = redrive[net]
                else:
                    resolve(net, None)

        wrong, patched = evaluate()
        if not final:
            return {"wrong": wrong, "redrive": redrive, "extra": extra}
        rounds = 0
        while wrong and rounds < 4:
            rounds += 1
            print(f"round {rounds}: {len(wrong)} sinks differ, copied straight, such as {wrong[:3]}")
            for key in wrong:
                if key.startswith("port:"):
                    fail(f"output port {key} differs")
                apply_sink(key, sink_anchor(key))
            wrong, patched = evaluate()
        if wrong:
            fail(f"{len(wrong)} sinks still differ after {rounds} rounds, such as {wrong[:5]}")


        return {"wrong": wrong, "redrive": redrive, "extra": extra, "patched": patched, "cells": cells,
                "nets_created": nets_created, "rewired": rewired, "redriven": redriven,
                "mapped": mapped}

    new_rank = {name: index for index, name in enumerate(new_order)}
    banned = set()
    cone_nets_cache = {}
    for attempt in range(1, args.attempts + 1):
        result = build(banned, False)
        wrong = set(result["wrong"])
        # Only the re-driven nets nearest the new registers on the way to a differing sink are given
        # up, since a later one can be right and differ only through an earlier one.
        reach_of = {}
        for net, targets in result["extra"].items():
            primary = result["redrive"][net]
            reach_of[net] = set(base_reach_cache.get(primary, set()))
            for copy_net, _ in targets:
                reach_of[net] |= base_reach_cache[copy_net]
        suspects = {net: result["redrive"][net] for net in result["extra"] if reach_of[net] & wrong}
        below = {}
        for net, base_net in suspects.items():
            if base_net not in cone_nets_cache:
                cone_nets_cache[base_net] = forward_cone(base, [base_net], base_sink_keys)[1]
            below[net] = cone_nets_cache[base_net]
        blamed = set()
        for net, base_net in suspects.items():
            if not any(other != net and base_net in below[other]
                       and reach_of[net] & reach_of[other] & wrong
                       for other in suspects):
                blamed.add(net)
        print(f"attempt {attempt}: {len(result['extra'])} re-driven nets, {len(wrong)} sinks differ, "
              f"{len(blamed)} re-driven nets given up")
        if verbose:
            groups = collections.Counter(re.sub(r"\[\d+\]", "[N]", key) for key in wrong)
            for key, count in groups.most_common(8):
                print(f"    differs: {count} {key}")
            for net in sorted(result["extra"]):
                mark = "given up" if net in blamed else ("suspect" if net in suspects else "")
                print(f"    re-drive {result['redrive'][net]} and {len(result['extra'][net])} copies as {net} "
                      f"{new.insts[new.driver[net][0]][0]}, {len(reach_of[net])} sinks {mark}")
        if not blamed or attempt == args.attempts:
            break
        banned |= blamed
    result = build(banned, True)
    patched = result["patched"]
    cells = result["cells"]
    nets_created = result["nets_created"]
    rewired = result["rewired"]
    redriven = result["redriven"]
    mapped = result["mapped"]

    # UNLOADED CELLS
    removed = []
    stack = [driver for _, driver, _, _ in redriven]
    for inst, pin, net in rewired:
        old = base.insts[inst][1].get(pin)
        if old in base.driver:
            stack.append(base.driver[old][0])
    seen = set()
    while stack:
        inst = stack.pop()
        if inst in seen or inst == "port" or inst not in patched.insts:
            continue
        master, pins = patched.insts[inst]
        if not CELLS[master]["combinational"]:
            continue
        outputs = [pins[p] for p in CELLS[master]["outputs"] if p in pins]
        if any(patched.loads.get(net) for net in outputs):
            continue
        seen.add(inst)
        removed.append(inst)
        for pin in CELLS[master]["inputs"]:
            net = pins.get(pin)
            driver = patched.driver.get(net)
            if net is not None:
                patched.loads[net] = [l for l in patched.loads[net] if l[0] != inst]
            if driver and driver[0] != "port":
                stack.append(driver[0])
        del patched.insts[inst]

    if args.patched:
        write_verilog(patched, args.patched)

    # NEW FLOPS
    # Each takes the scan twin of its master, the clock leaf of core_clk nearest to its loads, and a
    # place in the chain between two flops of that leaf.
    flops = []
    positions = {}

    # A new cell goes to the median of the drivers of its inputs and the loads of its outputs. The
    # median keeps one far pin from pulling it away from the rest.
    def cell_position(connections, skip):
        points = []
        for pin, net in connections.items():
            if net is None:
                continue
            if patched.driver.get(net, ("port", ""))[0] == skip:
                pins = patched.loads.get(net, [])
            else:
                pins = [patched.driver.get(net, ("port", ""))]
            for inst, _ in pins:
                if inst == skip:
                    continue
                if inst in places:
                    points.append(places[inst])
                elif inst in positions:
                    points.append(positions[inst])
        if not points:
            return None
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        return (xs[len(xs) // 2], ys[len(ys) // 2])

    for name, master, connections, anchor in cells:
        positions[name] = anchor or (0.0, 0.0)
    for name in new_boxes:
        positions[name] = (0.0, 0.0)
    for _ in range(30):
        for name, master, connections, anchor in cells:
            position = cell_position(connections, name)
            if position:
                positions[name] = position
        for name in new_boxes:
            position = cell_position(patched.insts[name][1], name)
            if position:
                positions[name] = position

    clock_leaves = collections.defaultdict(list)
    for inst, (master, pins) in base.insts.items():
        if re.match(r"SDFHx\d", master) and "CLK" in pins:
            clock_leaves[pins["CLK"]].append(inst)
    core_clock = base_values.get(base.port_net["core_clk"])
    scan_next = {}
    for inst, (master, pins) in base.insts.items():
        if not re.match(r"SDFHx\d", master):
            continue
        net = pins.get("SI")
        while net in base.driver and base.driver[net][0] != "port":
            driver = base.driver[net][0]
            driver_master, driver_pins = base.insts[driver]
            if re.match(r"SDFHx\d", driver_master):
                scan_next[driver] = inst
                break
            if not CELLS[driver_master]["combinational"] or len(CELLS[driver_master]["inputs"]) != 1:
                break
            net = driver_pins[CELLS[driver_master]["inputs"][0]]

    for name in new_boxes:
        master, pins = new.insts[name]
        clock = pins["CLK"]
        if new_values.get(clock) != core_clock or new.driver[clock] != ("port", "core_clk"):
            fail(f"{name} is not clocked by core_clk straight")
        position = positions[name]
        leaves = []
        for net, members in clock_leaves.items():
            if base_values.get(net) != core_clock:
                continue
            for member in members:
                successor = scan_next.get(member)
                if successor and base.insts[successor][1].get("CLK") == net:
                    leaves.append((distance(places[member], position), net, member, successor))
        if not leaves:
            fail(f"no core_clk leaf with a chain step for {name}")
        _, leaf, predecessor, successor = min(leaves)
        twin = re.sub(r"^DFFHQN(x\d)_", r"SDFH\1_", master)
        flops.append({"name": name, "master": twin, "clock": leaf, "predecessor": predecessor,
                      "successor": successor, "D": patched.insts[name][1]["D"],
                      "QN": patched.insts[name][1]["QN"], "position": position})

    # REPORT
    added = len(cells) + len(flops)
    lines = []
    lines.append(f"base netlist {args.base}: {len(base.insts)} instances")
    lines.append(f"new netlist {args.new}: {len(new.insts)} instances")
    lines.append(f"patterns {WIDTH}, reliable between {RELIABLE_COUNT} and {WIDTH - RELIABLE_COUNT} ones")
    lines.append(f"sinks in both netlists {len(common)}, changed {len(changed)}")
    lines.append(f"new registers {len(new_boxes)}: {' '.join(new_boxes)}")
    lines.append(f"re-driven base nets {len(redriven)}")
    for base_net, driver_inst, driver_pin, net in redriven:
        lines.append(f"  re-driven {base_net} (was {driver_inst}/{driver_pin}) as {net} of the new netlist")
    lines.append(f"sinks rewired {len(rewired)}")
    for inst, pin, net in rewired:
        lines.append(f"  rewired {inst}/{pin} to {net}")
    lines.append(f"cells added {added} ({len(cells)} gates, {len(flops)} flops)")
    usage = collections.Counter(master for _, master, _, _ in cells)
    for master, count in sorted(usage.items()):
        lines.append(f"  added {count} {master}")
    lines.append(f"cells removed {len(removed)}")
    for inst in removed:
        lines.append(f"  removed {inst} {base.insts[inst][0]}")
    for flop in flops:
        lines.append(f"flop {flop['name']} {flop['master']} clock {flop['clock']} chain "
                     f"{flop['predecessor']} -> new -> {flop['successor']}")
    lines.append(f"patched base equal to the new netlist on all {len(new_sinks)} sinks by {WIDTH} patterns")
    lines.append(f"cells added {added}, limit {args.limit} for cells added or moved")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    if added > args.limit:
        fail(f"{added} cells added, over the limit of {args.limit}")

    # PATCH FILE
    def word(text):
        return "{" + text + "}"

    with open(args.patch, "w") as stream:
        for net in nets_created:
            stream.write(f"patch_net {word(net)}\n")
        for name, master, connections, anchor in cells:
            x, y = positions[name]
            stream.write(f"patch_cell {word(name)} {master} {x:.3f} {y:.3f}\n")
        for flop in flops:
            x, y = flop["position"]
            stream.write(f"patch_cell {word(flop['name'])} {flop['master']} {x:.3f} {y:.3f}\n")
        for base_net, driver_inst, driver_pin, _ in redriven:
            stream.write(f"patch_release {word(driver_inst)} {driver_pin}\n")
        for name, master, connections, anchor in cells:
            for pin, net in sorted(connections.items()):
                stream.write(f"patch_connect {word(name)} {pin} {word(net)}\n")
        for flop in flops:
            stream.write(f"patch_connect {word(flop['name'])} D {word(flop['D'])}\n")
            stream.write(f"patch_connect {word(flop['name'])} QN {word(flop['QN'])}\n")
            stream.write(f"patch_connect {word(flop['name'])} CLK {word(flop['clock'])}\n")
            stream.write(f"patch_splice {word(flop['name'])} {word(flop['successor'])}\n")
        for inst, pin, net in rewired:
            stream.write(f"patch_connect {word(inst)} {pin} {word(net)}\n")
        for inst in removed:
            stream.write(f"patch_remove {word(inst)}\n")
    print(f"wrote {args.patch} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
