#!/usr/bin/env python3
# Scan shift simulation of placed netlists

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+", help="levels whose build/LEVEL/STAGE.odb is checked")
parser.add_argument("--stage", default="place", choices=["place", "final"], help="database of each level")
parser.add_argument("--out", default="build/scan_shift", help="folder for the netlists")
parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                    help="simulate this netlist instead of writing one from the database")
parser.add_argument("--pattern", type=int, default=64, help="bits shifted through every chain")
arguments = parser.parse_args()

UNKNOWN = 2
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")


# Liberty pin directions and functions
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = {"pins": {}, "sequential": False}
                cells[match.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                cell["pins"].setdefault(pin, {"direction": None, "function": None})
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                cell["pins"][pin]["direction"] = match.group(1)
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                cell["pins"][pin]["function"] = match.group(1)


# Parse a Liberty function into a tree
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        token = take()
        if token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("constant", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return parse_or()


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


# Three-valued logic on int8 arrays
def logic_not(a):
    return numpy.where(a == UNKNOWN, UNKNOWN, 1 - a).astype(numpy.int8)


def logic_and(a, b):
    return numpy.where((a == 0) | (b == 0), 0, numpy.where((a == 1) & (b == 1), 1, UNKNOWN)).astype(numpy.int8)


def logic_or(a, b):
    return numpy.where((a == 1) | (b == 1), 1, numpy.where((a == 0) & (b == 0), 0, UNKNOWN)).astype(numpy.int8)


def logic_xor(a, b):
    return numpy.where((a == UNKNOWN) | (b == UNKNOWN), UNKNOWN, a ^ b).astype(numpy.int8)


def evaluate(node, inputs, size):
    kind = node[0]
    if kind == "pin":
        return inputs[node[1]]
    if kind == "constant":
        return numpy.full(size, node[1], dtype=numpy.int8)
    if kind == "not":
        return logic_not(evaluate(node[1], inputs, size))
    operation = {"and": logic_and, "or": logic_or, "xor": logic_xor}[kind]
    return operation(evaluate(node[1], inputs, size), evaluate(node[2], inputs, size))


# Netlist reader for the flat Verilog that OpenROAD writes
def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [name for part in split_top(expression[1:-1]) for name in net_names(part)]
    if expression == "" or re.match(r"\d+'[bh]", expression):
        return [None] if expression else []
    if expression.startswith("\\"):
        return [expression[1:].split()[0]]
    return [expression.replace(" ", "")]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    escaped = False
    for character in text:
        if escaped:
            current += character
            escaped = not character.isspace()
            continue
        if character == "\\":
            escaped = True
        elif character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += character
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if match:
            direction, bus, high, low, name = match.groups()
            if bus:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        if statement.startswith(("module", "wire", "endmodule", "assign")) or not statement:
            if statement.startswith("assign"):
                sys.exit(f"scan_shift: FAIL assign statements are not read: {statement[:80]}")
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        connections = {}
        for part in split_top(body):
            pin_match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, re.S)
            if pin_match:
                connections[pin_match.group(1)] = net_names(pin_match.group(2))
        instances.append((master, name.lstrip("\\"), connections))
    return ports, instances


# Netlist of each level
def write_netlist(level):
    database = f"build/{level}/{arguments.stage}.odb"
    if not os.path.exists(database):
        sys.exit(f"scan_shift: FAIL {database} is missing (make {arguments.stage}-{level})")
    path = os.path.join(arguments.out, f"{level}.v")
    log_path = os.path.join(arguments.out, f"{level}_netlist.log")
    environment = dict(os.environ, NETLIST_DATABASE=database, NETLIST_FILE=path)
    with open(log_path, "w") as log:
        run = subprocess.run(["openroad", "-exit", "-no_splash", "scripts/write_netlist.tcl"],
                             stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=300)
    if run.returncode != 0 or not os.path.exists(path):
        sys.exit(f"scan_shift: FAIL writing the netlist of {level}, see {log_path}")
    return path


def check_level(level, path, cells):
    print(f"scan_shift: {level}: reading {path}", flush=True)
    ports, instances = read_netlist(path)

    # Index nets and drivers
    net_index = {}

    def net(name):
        if name not in net_index:
            net_index[name] = len(net_index)
        return net_index[name]

    driver = {}
    black_box_nets = set()
    flops = []
    for number, (master, name, connections) in enumerate(instances):
        library_cell = cells.get(master)
        if library_cell is None:
            for names in connections.values():
                black_box_nets.update(net(name_of_net) for name_of_net in names if name_of_net is not None)
            continue
        for pin, names in connections.items():
            if library_cell["pins"].get(pin, {}).get("direction") == "output":
                for name_of_net in names:
                    if name_of_net is not None:
                        driver[net(name_of_net)] = (number, pin)
        if master.startswith("SDFH"):
            flops.append(number)
    for port, direction in ports.items():
        if direction == "input":
            driver[net(port)] = ("port", port)

    def pin_net(number, pin):
        names = instances[number][2].get(pin, [])
        if len(names) != 1 or names[0] is None:
            return None
        return net(names[0])

    # Trace every chain back from its scan output
    flop_position = {number: position for position, number in enumerate(flops)}
    chains = []
    on_chain = set()
    scan_outputs = sorted((port for port, direction in ports.items()
                           if direction == "output" and port.startswith("scan_out[")),
                          key=lambda port: int(port[9:-1]))
    for port in scan_outputs:
        bit = int(port[9:-1])
        current = net(port)
        members = []
        inversions = 0
        source = None
        while True:
            origin = driver.get(current)
            if origin is None:
                break
            if origin[0] == "port":
                source = origin[1]
                break
            number, pin = origin
            master = instances[number][0]
            if master.startswith("SDFH"):
                if number in on_chain or number in members:
                    break
                members.append(number)
                inversions += 1
                current = pin_net(number, "SI")
                continue
            function = cells[master]["pins"][pin]["function"]
            tree = parse_function(function) if function else None
            if tree is None or len(function_pins(tree)) != 1:
                break
            input_pin = function_pins(tree).pop()
            one = numpy.zeros(1, dtype=numpy.int8)
            inversions += int(evaluate(tree, {input_pin: one}, 1)[0])
            current = pin_net(number, input_pin)
            if current is None:
                break
        if not members and source is None and current in black_box_nets:
            print(f"scan_shift: {level}: scan_out[{bit}] comes from a partition, checked in its own netlist")
            continue
        if source != f"scan_in[{bit}]":
            end = instances[members[-1]][1] if members else port
            print(f"scan_shift: FAIL {level}: chain {bit} is broken after {len(members)} flops (last {end}),"
                  f" reached {source or 'no scan input'}")
            chains.append(None)
            continue
        on_chain.update(members)
        chains.append((bit, members[::-1], inversions % 2))
        print(f"scan_shift: {level}: chain {bit}: {len(members)} flops from scan_in[{bit}]"
              f"{', inverting' if inversions % 2 else ''}")
    if None in chains:
        return False
    chains = [chain for chain in chains if chain is not None]
    outside = [instances[number][1] for number in flops if number not in on_chain]
    if outside:
        print(f"scan_shift: FAIL {level}: {len(outside)} scan flops on no chain, such as {outside[:3]}")
        return False
    if not chains:
        print(f"scan_shift: FAIL {level}: no chain found")
        return False

    # Collect the cone that scan shift uses
    # Enables of clock gates and flop data inputs stay unknown, so a pass
    # rests on scan_en alone.
    cone = set()
    pending = [pin_net(number, pin) for number in flops for pin in ("SI", "SE", "CLK")]
    pending += [net(f"scan_out[{bit}]") for bit, _, _ in chains]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        origin = driver.get(current)
        if origin is None or origin[0] == "port":
            continue
        number, pin = origin
        master = instances[number][0]
        if master.startswith("SDFH") or cells[master]["sequential"] and not master.startswith("ICG"):
            continue
        cone.add(number)
        if master.startswith("ICG"):
            pending += [pin_net(number, "CLK"), pin_net(number, "SE")]
        else:
            pending += [pin_net(number, name) for name in cone_inputs(instances[number], cells)]

    # Order the cone by logic level
    level_of = {}

    def cell_level(number):
        stack = [number]
        while stack:
            top = stack[-1]
            if top in level_of:
                stack.pop()
                continue
            inputs = [driver.get(pin_net(top, name)) for name in cone_inputs(instances[top], cells)]
            waiting = [origin[0] for origin in inputs
                       if origin is not None and origin[0] != "port" and origin[0] in cone
                       and origin[0] not in level_of]
            if waiting:
                if len(stack) > len(cone):
                    sys.exit(f"scan_shift: FAIL {level}: combinational loop in the scan cone")
                stack += waiting
                continue
            level_of[top] = 1 + max([level_of[origin[0]] for origin in inputs
                                     if origin is not None and origin[0] != "port" and origin[0] in cone] or [0])
            stack.pop()
        return level_of[number]

    for number in cone:
        cell_level(number)
    groups = {}
    for number in cone:
        master = instances[number][0]
        if master.startswith("ICG"):
            key = (level_of[number], "ICG", "GCLK")
        else:
            output = [pin for pin, data in cells[master]["pins"].items()
                      if data["direction"] == "output" and pin in instances[number][2]][0]
            key = (level_of[number], cells[master]["pins"][output]["function"], output)
        groups.setdefault(key, []).append(number)
    unknown_net = len(net_index)
    steps = []
    for (_, function, output), members in sorted(groups.items(), key=lambda item: item[0][0]):
        tree = None if function == "ICG" else parse_function(function)
        pins = ["CLK", "SE"] if tree is None else sorted(function_pins(tree))
        inputs = {pin: numpy.array([pin_net(number, pin) if pin_net(number, pin) is not None else unknown_net
                                    for number in members]) for pin in pins}
        outputs = numpy.array([pin_net(number, output) for number in members])
        steps.append((tree, inputs, outputs, numpy.full(len(members), UNKNOWN, dtype=numpy.int8)))
    print(f"scan_shift: {level}: {len(flops)} scan flops, {len(cone)} cells in the shift cone,"
          f" {len(steps)} evaluation groups", flush=True)

    # Simulate the shift
    values = numpy.full(len(net_index) + 1, UNKNOWN, dtype=numpy.int8)
    flop_si = numpy.array([pin_net(number, "SI") if pin_net(number, "SI") is not None else unknown_net
                           for number in flops])
    flop_se = numpy.array([pin_net(number, "SE") if pin_net(number, "SE") is not None else unknown_net
                           for number in flops])
    flop_clk = numpy.array([pin_net(number, "CLK") if pin_net(number, "CLK") is not None else unknown_net
                            for number in flops])
    flop_qn = numpy.array([pin_net(number, "QN") if pin_net(number, "QN") is not None else unknown_net
                           for number in flops])
    state = numpy.full(len(flops), UNKNOWN, dtype=numpy.int8)
    clocks = [net_index[port] for port in ("core_clk", "fabric_clk") if port in net_index]
    controls = [net_index[port] for port in ("scan_en", "test_mode") if port in net_index]
    generator = random.Random(1)
    patterns = {bit: [generator.randint(0, 1) for _ in range(arguments.pattern)] for bit, _, _ in chains}
    longest = max(len(members) for _, members, _ in chains)
    cycles = longest + arguments.pattern + 1
    observed = {bit: [] for bit, _, _ in chains}
    scan_in_nets = {bit: net_index.get(f"scan_in[{bit}]") for bit in patterns}
    scan_out_nets = {bit: net_index[f"scan_out[{bit}]"] for bit in patterns}

    def propagate():
        values[unknown_net] = UNKNOWN
        values[flop_qn] = logic_not(state)
        for tree, inputs, outputs, latch in steps:
            gathered = {pin: values[indices] for pin, indices in inputs.items()}
            if tree is None:
                clock = gathered["CLK"]
                enable = logic_or(numpy.full(len(clock), UNKNOWN, dtype=numpy.int8), gathered["SE"])
                latch[:] = numpy.where(clock == 0, enable, numpy.where(clock == 1, latch, UNKNOWN))
                values[outputs] = logic_and(clock, latch)
            else:
                values[outputs] = evaluate(tree, gathered, len(outputs))

    print(f"scan_shift: {level}: shifting {cycles} cycles with scan_en = 1, test_mode = 1", flush=True)
    for cycle in range(cycles):
        values[controls] = 1
        values[clocks] = 0
        for bit, pattern in patterns.items():
            values[scan_in_nets[bit]] = pattern[cycle] if cycle < len(pattern) else UNKNOWN
        propagate()
        for bit in patterns:
            observed[bit].append(int(values[scan_out_nets[bit]]))
        clock_low = values[flop_clk].copy()
        shift_in = values[flop_si].copy()
        enable = values[flop_se].copy()
        values[clocks] = 1
        propagate()
        clock_high = values[flop_clk]
        rise = (clock_low == 0) & (clock_high == 1)
        steady = ((clock_low == clock_high) & (clock_low != UNKNOWN)) | ((clock_low == 1) & (clock_high == 0))
        state = numpy.where(rise, numpy.where(enable == 1, shift_in, UNKNOWN),
                            numpy.where(steady, state, UNKNOWN)).astype(numpy.int8)

    # Compare each scan output with its delayed pattern
    passed = True
    for bit, members, inversion in chains:
        length = len(members)
        expected = [value ^ inversion for value in patterns[bit]]
        seen_bits = observed[bit][length:length + len(expected)]
        if seen_bits != expected:
            first = next(index for index, (got, want) in enumerate(zip(seen_bits, expected)) if got != want)
            got = "X" if seen_bits[first] == UNKNOWN else seen_bits[first]
            print(f"scan_shift: FAIL {level}: chain {bit}: bit {first} of the pattern came out as {got},"
                  f" expected {expected[first]} after {length} cycles")
            passed = False
        else:
            print(f"scan_shift: {level}: chain {bit}: {len(expected)} bits out after {length} cycles")
    return passed


def cone_inputs(instance, cells):
    master, _, connections = instance
    if master.startswith("ICG"):
        return ["CLK", "SE"]
    return [pin for pin, data in cells[master]["pins"].items()
            if data["direction"] == "input" and pin in connections]


# Read the libraries
cells = {}
library_files = sorted(glob.glob(os.path.join(LIBRARY_DIR, "asap7sc7p5t_*_TT_nldm_*.lib*")))
library_files = [name for name in library_files if "SRAM" not in name and "FAKE" not in name]
if not library_files:
    sys.exit(f"scan_shift: FAIL no Liberty files in {LIBRARY_DIR}")
print(f"scan_shift: reading {len(library_files)} Liberty files", flush=True)
for name in library_files:
    read_liberty(name, cells)

given = dict(item.split("=", 1) for item in arguments.netlist)
os.makedirs(arguments.out, exist_ok=True)
failed = []
for level in arguments.levels:
    if level in given:
        path = given[level]
    else:
        print(f"scan_shift: {level}: writing the netlist", flush=True)
        path = write_netlist(level)
    if not check_level(level, path, cells):
        failed.append(level)
if failed:
    print(f"scan_shift: FAIL {' '.join(failed)}")
    sys.exit(1)
print(f"scan_shift: PASS {' '.join(arguments.levels)}")
