#!/usr/bin/env python3
# Partition feed drop of the top grid

import argparse
import bisect
import csv
import os
import subprocess
import sys
import time
import tomllib

# Keep the solver on one thread
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
import numpy

SUPPLY_VOLTAGE = 0.7
NETS = ("VDD", "VSS")
RAIL_STEP_UM = 2.7
SOLVER_TOLERANCE = 1e-10
SOLVER_ITERATIONS = 50000

parser = argparse.ArgumentParser()
parser.add_argument("--database", default="build/skew_partitioner/final.odb", help="routed top")
parser.add_argument("--power", default="runs/signoff.csv", help="run table with each partition's power_mw")
parser.add_argument("--cell-power", help="power table of the top's cells (columns instance and total_w, in W)")
parser.add_argument("--no-cells", action="store_true", help="leave the top's own cells out")
parser.add_argument("--limits", default="signoff/skew_partitioner.limits.toml", help="limits with ir_drop_pct")
parser.add_argument("--out", default="build/ir_feed", help="folder for the grid dump, log and report")
parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for openroad")
arguments = parser.parse_args()
started = time.time()
report_lines = []


def say(message):
    print(f"ir_partition_feed: {message}", flush=True)


def stop(message):
    print(f"ir_partition_feed: FAIL {message}", flush=True)
    sys.exit(1)


def record(line):
    print(line, flush=True)
    report_lines.append(line)


# Check the inputs
if arguments.no_cells == bool(arguments.cell_power):
    stop("give either --cell-power TABLE or --no-cells")
for label, path in (("database", arguments.database), ("power table", arguments.power),
                    ("limits", arguments.limits), ("cell power table", arguments.cell_power)):
    if path is not None and not os.path.isfile(path):
        stop(f"{label} {path} not found"
             + (" (the sign-off's power check writes it; --no-cells leaves the cells out)" if label.startswith("cell") else ""))
if not os.environ.get("FLOW_HOME"):
    stop("FLOW_HOME is not set")
os.makedirs(arguments.out, exist_ok=True)

# Read the limit
with open(arguments.limits, "rb") as handle:
    limit_pct = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
if not isinstance(limit_pct, (int, float)):
    stop(f"{arguments.limits} gives no [limits] ir_drop_pct")

# Read the partitions' own power
partition_power = {}
with open(arguments.power, newline="") as handle:
    for row in csv.DictReader(handle):
        if row.get("figure") == "power_mw":
            try:
                partition_power[row["name"]] = float(row["value"])
            except (TypeError, ValueError):
                stop(f"{arguments.power}: unparsed power figure {row}")

# Dump the supply grid
dump_path = os.path.join(arguments.out, "grid.txt")
log_path = os.path.join(arguments.out, "grid.log")
if os.path.exists(dump_path):
    os.remove(dump_path)
say(f"dumping the supply grid of {arguments.database}")
environment = dict(os.environ, IR_FEED_DATABASE=arguments.database, IR_FEED_DUMP=dump_path,
                   IR_FEED_CELLS="0" if arguments.no_cells else "1")
command = ["openroad", "-exit", "-no_splash", "-threads", "1", "scripts/ir_partition_feed.tcl"]
try:
    with open(log_path, "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout).returncode
except subprocess.TimeoutExpired:
    stop(f"openroad ran past {arguments.timeout} s, see {log_path}")
if status != 0 or not os.path.isfile(dump_path):
    stop(f"openroad exited with {status}, see {log_path}")

# Parse the dump
dbu = None
sheet = {}
wires = {net: [] for net in NETS}
vias = {net: [] for net in NETS}
blocks = {}
pins = []
cells = []
complete = False
with open(dump_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "dbu":
                dbu = int(fields[1])
            elif kind == "layer":
                sheet[fields[1]] = float(fields[3])
            elif kind == "wire" and fields[1] in NETS:
                wires[fields[1]].append((fields[2], fields[3], *map(int, fields[4:8])))
            elif kind == "via" and fields[1] in NETS:
                vias[fields[1]].append((fields[2], fields[3], fields[4], int(fields[5]), *map(int, fields[6:12])))
            elif kind == "block":
                blocks[fields[1]] = (fields[2], fields[3], *map(int, fields[4:10]))
            elif kind == "pin":
                pins.append((fields[1], fields[2], fields[3], *map(int, fields[4:8])))
            elif kind == "cell":
                cells.append((fields[1].replace("\\", ""), fields[2], *map(int, fields[3:7])))
            elif kind == "end":
                complete = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            stop(f"{dump_path}:{number}: unparsed line: {line.strip()}")
if not complete or dbu is None:
    stop(f"{dump_path} is incomplete")
for net in NETS:
    if not wires[net] or not vias[net]:
        stop(f"net {net} has no supply wires or vias")
if not blocks:
    stop("no partition instance found")
say(f"read {sum(map(len, wires.values()))} wires, {sum(map(len, vias.values()))} vias, "
    f"{len(blocks)} partitions, {len(cells)} cells")


# Place a master's pin box in the top
def place_box(block, box):
    orient, width, height, left, bottom = block[1], block[2], block[3], block[4], block[5]
    turns = {"R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
             "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
             "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x)}
    if orient not in turns:
        stop(f"unknown orientation {orient}")
    turn = turns[orient]
    frame = [turn(0, 0), turn(width, height)]
    shift_x = left - min(point[0] for point in frame)
    shift_y = bottom - min(point[1] for point in frame)
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs = [point[0] + shift_x for point in corners]
    ys = [point[1] + shift_y for point in corners]
    return min(xs), min(ys), max(xs), max(ys)


# Read the top cells' power
cell_current = {}
if not arguments.no_cells:
    with open(arguments.cell_power, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            stop(f"{arguments.cell_power} has no instance and total_w columns")
        for row in reader:
            try:
                cell_current[row["instance"]] = float(row["total_w"]) / SUPPLY_VOLTAGE
            except (TypeError, ValueError):
                stop(f"{arguments.cell_power}: unparsed row {row}")
    unmatched = [cell[0] for cell in cells if cell[0] not in cell_current]
    if len(unmatched) > 0.005 * len(cells):
        stop(f"{len(unmatched)} of {len(cells)} cells have no row in {arguments.cell_power}, "
             f"which is not of this database (first {unmatched[:3]})")
    say(f"top cells draw {sum(cell_current.get(cell[0], 0.0) for cell in cells) * SUPPLY_VOLTAGE * 1e3:.3f} mW "
        f"({len(unmatched)} cells without a row, taken as 0)")


# Merge nodes joined without resistance
class Nodes:
    def __init__(self):
        self.index = {}
        self.place = []
        self.parent = []

    def add(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.index:
            self.index[key] = len(self.place)
            self.place.append(key)
            self.parent.append(len(self.parent))
        return self.index[key]

    def root(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.root(first)] = self.root(second)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Solve one rail with Jacobi-preconditioned conjugate gradients
def solve(count, first, second, conductance, load, fixed):
    reach = numpy.zeros(count, dtype=bool)
    reach[fixed] = True
    neighbours = [[] for _ in range(count)]
    for a, b in zip(first.tolist(), second.tolist()):
        neighbours[a].append(b)
        neighbours[b].append(a)
    frontier = list(numpy.flatnonzero(fixed))
    while frontier:
        node = frontier.pop()
        for other in neighbours[node]:
            if not reach[other]:
                reach[other] = True
                frontier.append(other)
    stranded = numpy.flatnonzero((load != 0) & ~reach)
    free = reach & ~fixed
    number = numpy.full(count, -1)
    number[free] = numpy.arange(free.sum())
    unknowns = int(free.sum())
    diagonal = numpy.zeros(unknowns)
    numpy.add.at(diagonal, number[first[free[first]]], conductance[free[first]])
    numpy.add.at(diagonal, number[second[free[second]]], conductance[free[second]])
    inner = free[first] & free[second]
    row = number[first[inner]]
    column = number[second[inner]]
    value = conductance[inner]

    def multiply(vector):
        result = diagonal * vector
        result -= numpy.bincount(row, value * vector[column], unknowns)
        result -= numpy.bincount(column, value * vector[row], unknowns)
        return result

    right = load[free]
    solution = numpy.zeros(unknowns)
    residual = right.copy()
    preconditioned = residual / diagonal
    direction = preconditioned.copy()
    product = residual @ preconditioned
    target = SOLVER_TOLERANCE * numpy.linalg.norm(right)
    iterations = 0
    while numpy.linalg.norm(residual) > target:
        if iterations >= SOLVER_ITERATIONS:
            return None, stranded, iterations
        applied = multiply(direction)
        step = product / (direction @ applied)
        solution += step * direction
        residual -= step * applied
        preconditioned = residual / diagonal
        new_product = residual @ preconditioned
        direction = preconditioned + (new_product / product) * direction
        product = new_product
        iterations += 1
    drop = numpy.zeros(count)
    drop[free] = solution
    return drop, stranded, iterations


def micron(value):
    return value / dbu


def percent(millivolts):
    return 100 * millivolts / (SUPPLY_VOLTAGE * 1e3)


limit_mv = limit_pct / 100 * SUPPLY_VOLTAGE * 1e3
record(f"Static drop of the top grid, M9 straps held at {SUPPLY_VOLTAGE} V (VDD) and 0 V (VSS)")
record(f"database {arguments.database}, partition power from {arguments.power}, limit {limit_pct}% "
       f"({limit_mv:.1f} mV) from {arguments.limits}")
record(f"sheet resistance (ohm/sq) from the flow's RC setting: "
       + ", ".join(f"{layer} {sheet[layer]:.4g}" for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"))
       + "; per cut (ohm): " + ", ".join(f"{layer} {sheet[layer]:.3g}" for layer in ("V2", "V3", "V4", "V5", "V6", "V7", "V8")))
if arguments.no_cells:
    record("top cells: LEFT OUT (--no-cells); only the partitions load the grid")
else:
    record(f"top cells: {len(cells)} cells, power from {arguments.cell_power}, loaded on their M2 rails")
verdicts = {}

for net in NETS:
    say(f"{net}: building the network")
    nodes = Nodes()
    edges = []

    # Merge the M1 rails into the M2 rails above them
    # Each M2 rail has a V1 array along its whole length, so the pair is one
    # conductor of both layers' widths in parallel.
    rail_vias = {}
    for bottom, top, cut, cuts, x, y, x0, y0, x1, y1 in vias[net]:
        if bottom == "M1" and top == "M2":
            rail_vias.setdefault((y0, y1), []).append((x0, x1))
    merged_sheet = 1 / (1 / sheet["M1"] + 1 / sheet["M2"])
    rails = {}
    layer_wires = {}
    merged_rails = 0
    for layer, shape, x0, y0, x1, y1 in wires[net]:
        if layer == "M1":
            continue
        resistance = sheet[layer]
        if layer == "M2" and shape == "FOLLOWPIN":
            covered = sum(max(0, min(x1, right) - max(x0, left)) for left, right in rail_vias.get((y0, y1), []))
            if covered >= 0.95 * (x1 - x0):
                resistance = merged_sheet
                merged_rails += 1
            rails.setdefault((y0 + y1) // 2, []).append(len(layer_wires.setdefault(layer, [])))
        layer_wires.setdefault(layer, []).append([(x0, y0, x1, y1), resistance, []])

    # Add via ends as nodes
    sites = {}
    via_ends = []
    for bottom, top, cut, cuts, x, y, x0, y0, x1, y1 in vias[net]:
        if bottom in ("M1", "V0") or cuts <= 0 or cut not in sheet:
            continue
        lower = nodes.add(bottom, x, y)
        upper = nodes.add(top, x, y)
        edges.append((lower, upper, cuts / sheet[cut]))
        via_ends += [lower, upper]
        if bottom == "M6":
            for instance, pin_net, layer, *box in pins:
                if pin_net == net and layer == "M6" and inside(place_box(blocks[instance], box), x, y):
                    sites.setdefault(instance, []).append(lower)
                    break

    # Add junctions of overlapping wires on one layer
    for layer, shapes in layer_wires.items():
        boxes = numpy.array([shape[0] for shape in shapes])
        for index, (box, _, _) in enumerate(shapes[:-1]):
            rest = boxes[index + 1:]
            left = numpy.maximum(rest[:, 0], box[0])
            bottom = numpy.maximum(rest[:, 1], box[1])
            right = numpy.minimum(rest[:, 2], box[2])
            top = numpy.minimum(rest[:, 3], box[3])
            for other in numpy.flatnonzero((left <= right) & (bottom <= top)):
                node = nodes.add(layer, int(left[other] + right[other]) // 2, int(bottom[other] + top[other]) // 2)
                shapes[index][2].append(node)
                shapes[index + 1 + other][2].append(node)

    # Add rail ends and a node every few microns along each rail
    step = int(RAIL_STEP_UM * dbu)
    for index in [index for indices in rails.values() for index in indices]:
        x0, y0, x1, y1 = layer_wires["M2"][index][0]
        for x in list(range(x0, x1, step)) + [x1]:
            layer_wires["M2"][index][2].append(nodes.add("M2", x, (y0 + y1) // 2))

    # Chain the nodes along each wire
    by_layer = {}
    for node, (layer, x, y) in enumerate(nodes.place):
        by_layer.setdefault(layer, []).append(node)
    for layer, shapes in layer_wires.items():
        members = numpy.array(by_layer.get(layer, []), dtype=int)
        if not len(members):
            continue
        xs = numpy.array([nodes.place[node][1] for node in members])
        ys = numpy.array([nodes.place[node][2] for node in members])
        for (x0, y0, x1, y1), resistance, extra in shapes:
            found = members[(xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)]
            on_wire = sorted(set(found.tolist()) | set(extra))
            horizontal = x1 - x0 >= y1 - y0
            width = (y1 - y0) if horizontal else (x1 - x0)
            axis = 1 if horizontal else 2
            along = sorted(on_wire, key=lambda node: nodes.place[node][axis])
            for first, second in zip(along, along[1:]):
                length = abs(nodes.place[second][axis] - nodes.place[first][axis])
                if length == 0:
                    nodes.join(first, second)
                else:
                    edges.append((first, second, width / (resistance * length)))
            extra[:] = along

    # Hold the M9 straps at the supply
    fixed_keys = set()
    for (x0, y0, x1, y1), _, _ in layer_wires.get("M9", []):
        for node in by_layer.get("M9", []):
            if inside((x0, y0, x1, y1), nodes.place[node][1], nodes.place[node][2]):
                fixed_keys.add(node)
    if not fixed_keys:
        stop(f"{net}: no M8 to M9 via lands on an M9 strap")

    # Collapse merged nodes
    count_all = len(nodes.place)
    roots = numpy.array([nodes.root(node) for node in range(count_all)])
    _, renumber = numpy.unique(roots, return_inverse=True)
    count = int(renumber.max()) + 1
    first = renumber[numpy.array([edge[0] for edge in edges])]
    second = renumber[numpy.array([edge[1] for edge in edges])]
    conductance = numpy.array([edge[2] for edge in edges])
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]
    fixed = numpy.zeros(count, dtype=bool)
    fixed[renumber[list(fixed_keys)]] = True

    # Load each partition's via sites evenly
    load = numpy.zeros(count)
    loads = {}
    for instance, (master, *_rest) in sorted(blocks.items()):
        if master not in partition_power:
            stop(f"no power_mw figure for {master} in {arguments.power}")
        site_nodes = sites.get(instance, [])
        if not site_nodes:
            stop(f"{net}: no M6 to M7 via site found on {instance}'s pins")
        current = partition_power[master] * 1e-3 / SUPPLY_VOLTAGE
        targets = renumber[numpy.array(site_nodes)]
        numpy.add.at(load, targets, current / len(site_nodes))
        loads[instance] = (targets, current)

    # Load each top cell on its rail between the two nearest nodes
    rail_nodes = {}
    for y, indices in rails.items():
        spans = []
        for index in indices:
            (x0, y0, x1, y1), _, along = layer_wires["M2"][index]
            positions = [(nodes.place[node][1], renumber[node]) for node in along]
            spans.append((x0, x1, [p[0] for p in positions], [p[1] for p in positions]))
        rail_nodes[y] = spans
    cell_places = []
    unrailed = []
    for name, master, x0, y0, x1, y1 in cells:
        current = cell_current.get(name, 0.0)
        if current <= 0:
            continue
        x = (x0 + x1) // 2
        placed = None
        for y in (y0, y1):
            for left, right, positions, members in rail_nodes.get(y, []):
                if left <= x <= right:
                    index = min(max(bisect.bisect_left(positions, x), 1), len(positions) - 1)
                    span = positions[index] - positions[index - 1]
                    fraction = (x - positions[index - 1]) / span if span else 0.0
                    placed = (members[index - 1], members[index], fraction)
                    break
            if placed:
                break
        if placed is None:
            unrailed.append(name)
            continue
        load[placed[0]] += current * (1 - placed[2])
        load[placed[1]] += current * placed[2]
        cell_places.append((name, x, (y0 + y1) // 2, *placed))
    if unrailed:
        stop(f"{net}: {len(unrailed)} powered cells touch no {net} rail (first {unrailed[:3]})")
    degree = numpy.bincount(first, minlength=count) + numpy.bincount(second, minlength=count)
    site_set = numpy.zeros(count, dtype=bool)
    for targets, _ in loads.values():
        site_set[targets] = True
    ends = numpy.unique(renumber[numpy.array(via_ends)])
    loose = int(((degree[ends] == 1) & ~site_set[ends] & ~fixed[ends]).sum())
    say(f"{net}: {count} nodes, {len(first)} resistors, {int(fixed.sum())} nodes on M9, "
        f"{int(site_set.sum())} via sites, {len(cell_places)} loaded cells, "
        f"{merged_rails} of {sum(map(len, rails.values()))} M2 rails joined to M1, {loose} via ends on no wire")

    # Solve
    solve_started = time.time()
    drop, stranded, iterations = solve(count, first, second, conductance, load, fixed)
    if len(stranded):
        layer, x, y = nodes.place[int(numpy.flatnonzero(renumber == stranded[0])[0])]
        stop(f"{net}: {len(stranded)} loaded nodes have no path to M9 (first on {layer} at "
             f"{micron(x):.2f}, {micron(y):.2f} um)")
    if drop is None:
        stop(f"{net}: solver did not converge in {iterations} iterations")
    supplied = sum(conductance[(fixed[first]) ^ (fixed[second])]
                   * (drop[first] + drop[second])[(fixed[first]) ^ (fixed[second])])
    say(f"{net}: solved in {iterations} iterations, {time.time() - solve_started:.1f} s; "
        f"{supplied * 1e3:.3f} mA enter from M9 of {load.sum() * 1e3:.3f} mA drawn")
    if abs(supplied - load.sum()) > 1e-6 * load.sum():
        stop(f"{net}: currents do not balance")

    # Report each partition and the worst cell
    representative = numpy.zeros(count, dtype=int)
    representative[renumber] = numpy.arange(count_all)
    record("")
    record(f"{net}  load        sites  current_mA  worst_mV  worst_pct  mean_mV  worst_at_um")
    worst = (0.0, "")
    for instance, (targets, current) in sorted(loads.items()):
        values = drop[targets]
        where = targets[int(numpy.argmax(values))]
        layer, x, y = nodes.place[representative[where]]
        peak = values.max() * 1e3
        record(f"{net}  {instance:<10}  {len(targets):>5}  {current * 1e3:>10.3f}  {peak:>8.2f}  "
               f"{percent(peak):>8.3f}%  {values.mean() * 1e3:>7.2f}  {micron(x):.2f}, {micron(y):.2f}")
        if peak > worst[0]:
            worst = (peak, f"{instance} at {micron(x):.2f}, {micron(y):.2f} um")
    if cell_places:
        values = [drop[left] * (1 - fraction) + drop[right] * fraction
                  for name, x, y, left, right, fraction in cell_places]
        index = int(numpy.argmax(values))
        name, x, y = cell_places[index][:3]
        peak = values[index] * 1e3
        record(f"{net}  top cells   {len(cell_places):>5}  {sum(cell_current.get(cell[0], 0) for cell in cells) * 1e3:>10.3f}  "
               f"{peak:>8.2f}  {percent(peak):>8.3f}%  {numpy.mean(values) * 1e3:>7.2f}  "
               f"{micron(x):.2f}, {micron(y):.2f} ({name})")
        if peak > worst[0]:
            worst = (peak, f"top cell {name} at {micron(x):.2f}, {micron(y):.2f} um")
    verdicts[net] = (worst[0] <= limit_mv, worst)

# Give the verdict
record("")
for net, (passed, (peak, where)) in verdicts.items():
    record(f"{net:<4} {'PASS' if passed else 'FAIL'}  worst {peak:.2f} mV ({percent(peak):.3f}%) "
           f"at {where}, limit {limit_pct}%")
with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
failed = [net for net, (passed, _) in verdicts.items() if not passed]
say(f"{'FAIL' if failed else 'PASS'} in {time.time() - started:.0f} s"
    + (f" ({', '.join(failed)} over {limit_pct}%)" if failed else ""))
sys.exit(1 if failed else 0)
