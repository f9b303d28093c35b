#!/usr/bin/env python3
# Insertion budget of Heron-SDIRX-8's clk_core distribution at the slow corner

import argparse
import math
import os
import re
import sys

# Floorplan (um)
CORE_SOUTH = 11.34
CORE_NORTH = 1753.92
WEST_AREA = (10.08, 689.16)
EAST_AREA = (1421.99, 2100.96)
PIN = (992.06, 11.34)
BUFFER_16_WIDTH = 12.0
ROOTS = {
    "west": (PIN[0] - BUFFER_16_WIDTH - 2.0, PIN[1]),
    "east": (PIN[0] + 2.0, PIN[1]),
}
MEMORY_ROOT = (PIN[0], PIN[1] + 3.78)

# Trunk and trees
SIDES = {
    # area, bands, regions a band, registers a tap
    "west": (WEST_AREA, 6, 1, 260),
    "east": (EAST_AREA, 4, 3, 325),
}
BAND_LOADS = 8
LEAF_SINKS = 8
GATE_SPAN = 120.0
TRUNK_WIDTH = 2.0

# Cells
TRUNK_CELL = "sg13g2_buf_16"
LEVEL_CELL = "sg13g2_buf_16"
LEAF_CELL = "sg13g2_buf_8"
GATE_CELL = "sg13g2_slgcp_1"
REGISTER_CELL = "sg13g2_sdfrbpq_1"

# Layers (horizontal, vertical)
UPPER_LAYERS = ("Metal5", "Metal4")
LEAF_LAYERS = ("Metal3", "Metal2")

# Targets and skew terms (ns)
INSERTION_TARGET = 1.5
SKEW_TARGET = 0.150
SKEW_TREE = 0.100
# Run 017, routed, before the balancing ECO: leaves 1.154 to 1.547 ns at the slow corner
ROUTED_LEAVES = (1.154, 1.547)

# 20% to 80% of a single-pole ramp takes ln 4 time constants
RAMP = math.log(4.0)


def fail(message):
    sys.exit(f"clock_budget: {message}")


# Liberty

def cell_text(library, name):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), library)
    if not start:
        fail(f"no cell {name} in the Liberty")
    depth = 0
    for position in range(start.end() - 1, len(library)):
        if library[position] == "{":
            depth += 1
        elif library[position] == "}":
            depth -= 1
            if depth == 0:
                return library[start.end():position]
    fail(f"cell {name} is not closed")


TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-!&|*\[\]]+|[(){}:;,]')


def parse_group(tokens, position):
    """Body of a group up to its closing brace, as a list of (kind, name, args, body)."""
    items = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return items, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            items.append(("attribute", name, value, None))
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position] != "(":
            fail(f"unexpected Liberty token {tokens[position]} after {name}")
        args = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            items.append(("group", name, args, body))
        else:
            items.append(("complex", name, args, None))
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return items, position


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def groups(body, name, arg=None):
    return [item for item in body if item[0] == "group" and item[1] == name
            and (arg is None or (item[2] and item[2][0] == arg))]


def attribute(body, name):
    for item in body:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


class Table:
    def __init__(self, body, template, what):
        lookup = {item[1]: item[2] for item in body if item[0] == "complex"}
        if "values" not in lookup:
            fail(f"{what} has no values")
        self.slews = numbers(lookup.get("index_1", template.get("index_1", [])))
        self.loads = numbers(lookup.get("index_2", template.get("index_2", [])))
        flat = numbers(lookup["values"])
        if len(flat) != len(self.slews) * len(self.loads) or len(self.loads) < 2:
            fail(f"{what} is not a 2-D table of its indices")
        width = len(self.loads)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.slews))]

    def __call__(self, slew, load):
        # Bilinear, extrapolated linearly outside the table as the timer does
        def bracket(axis, value):
            index = 0
            while index < len(axis) - 2 and value > axis[index + 1]:
                index += 1
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])

        row, along_slew = bracket(self.slews, slew)
        column, along_load = bracket(self.loads, load)
        low = self.values[row][column] * (1 - along_load) + self.values[row][column + 1] * along_load
        high = self.values[row + 1][column] * (1 - along_load) + self.values[row + 1][column + 1] * along_load
        return low * (1 - along_slew) + high * along_slew


class Cell:
    def __init__(self, library, templates, name, input_pin, output_pin):
        self.name = name
        tokens = TOKEN.findall(cell_text(library, name))
        body, _ = parse_group(tokens, 0)
        self.input_capacitance = pin_capacitance(body, name, input_pin)
        output = groups(body, "pin", output_pin)
        if not output:
            fail(f"{name} has no pin {output_pin}")
        arcs = [item for item in groups(output[0][3], "timing")
                if attribute(item[3], "related_pin") == input_pin and groups(item[3], "cell_rise")]
        if not arcs:
            fail(f"{name} has no rising arc {input_pin} to {output_pin}")
        arc = arcs[0][3]
        for kind in ("cell_rise", "rise_transition"):
            found = groups(arc, kind)
            if not found:
                fail(f"{name} {input_pin} to {output_pin} has no {kind}")
            template_name = found[0][2][0] if found[0][2] else ""
            if template_name not in templates:
                fail(f"{name} {kind} uses the unknown template {template_name}")
            variables = templates[template_name]["variables"]
            if variables != ["input_net_transition", "total_output_net_capacitance"]:
                fail(f"{name} {kind} is not indexed by input slew and load")
            setattr(self, kind, Table(found[0][3], templates[template_name], f"{name} {kind}"))


def pin_capacitance(body, cell, pin):
    found = groups(body, "pin", pin)
    if not found:
        fail(f"{cell} has no pin {pin}")
    value = attribute(found[0][3], "rise_capacitance") or attribute(found[0][3], "capacitance")
    if value is None:
        fail(f"{cell}/{pin} has no capacitance")
    return float(value)


def read_templates(library):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", library):
        tokens = TOKEN.findall(match.group(2))
        body, _ = parse_group(tokens + ["}"], 0)
        variables = [attribute(body, "variable_1"), attribute(body, "variable_2")]
        fields = {item[1]: item[2] for item in body if item[0] == "complex"}
        fields["variables"] = variables
        templates[match.group(1)] = fields
    return templates


# Constraints and wire values

def read_driving_cell(path):
    match = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)[^\n]*clk_", open(path).read())
    if not match:
        fail(f"no driving cell for the clock ports in {path}")
    return match.group(1)


def read_parasitics(path):
    text = open(path).read()
    block = re.search(r"variable\s+layer_values\s*\{([^}]*)\}", text)
    scale = re.search(r"variable\s+capacitance_scale\s*\{([^}]*)\}", text)
    if not block or not scale:
        fail(f"no layer_values or capacitance_scale in {path}")
    layers = {}
    for line in block.group(1).splitlines():
        fields = line.split()
        if len(fields) == 3:
            layers[fields[0]] = (float(fields[1]), float(fields[2]))
    factors = scale.group(1).split()
    corners = dict(zip(factors[0::2], (float(value) for value in factors[1::2])))
    if "slow" not in corners:
        fail(f"no slow corner scale in {path}")
    for layer in UPPER_LAYERS + LEAF_LAYERS:
        if layer not in layers:
            fail(f"no values for {layer} in {path}")
    return layers, corners["slow"]


# RC trees

class Net:
    """Axis-parallel RC tree from its driver; children always follow their parent."""

    def __init__(self, origin, layers, width=1.0):
        self.points = [origin]
        self.parent = [None]
        self.resistance = [0.0]
        self.wire = [0.0]
        self.load = [0.0]
        self.layers = layers
        self.width = width

    def add(self, parent, point, load=0.0):
        x, y = self.points[parent]
        if x != point[0] and y != point[1]:
            fail("net segments must be axis-parallel")
        length = abs(point[0] - x) + abs(point[1] - y)
        layer = self.layers[0] if y == point[1] else self.layers[1]
        ohms, femtofarads = WIRE[layer]
        self.points.append(point)
        self.parent.append(parent)
        self.resistance.append(ohms * length / self.width)
        self.wire.append(femtofarads * length * CAPACITANCE_SCALE)
        self.load.append(load)
        return len(self.points) - 1

    def length(self):
        return sum(abs(self.points[node][0] - self.points[self.parent[node]][0])
                   + abs(self.points[node][1] - self.points[self.parent[node]][1])
                   for node in range(1, len(self.points)))

    def capacitance(self):
        return sum(self.wire) + sum(self.load)

    def elmore(self, node):
        downstream = [wire + load for wire, load in zip(self.wire, self.load)]
        for child in range(len(self.points) - 1, 0, -1):
            downstream[self.parent[child]] += downstream[child]
        delay = 0.0
        while node:
            delay += self.resistance[node] * (downstream[node] - self.wire[node] / 2.0)
            node = self.parent[node]
        return delay * 1e-6


def comb(net, start, sinks, axis, load):
    """A spine through node start along axis (0 x, 1 y) and a stub to every sink."""
    here = net.points[start]
    spine = {}
    for sink in sinks:
        spine.setdefault(sink[axis], []).append(sink)
    ends = []
    for side in (1, -1):
        previous = start
        for position in sorted((p for p in spine if (p - here[axis]) * side > 0), key=lambda p: p * side):
            point = (position, here[1]) if axis == 0 else (here[0], position)
            previous = net.add(previous, point)
            ends += stubs(net, previous, spine[position], load)
    ends += stubs(net, start, spine.get(here[axis], []), load)
    return ends


def stubs(net, node, sinks, load):
    ends = []
    for sink in sinks:
        if sink == net.points[node]:
            net.load[node] += load
            ends.append(node)
        else:
            ends.append(net.add(node, sink, load))
    return ends


def grid(centre, width, height, count):
    """Centres of count near-square cells tiling a width x height box."""
    columns = max(1, round(math.sqrt(count * width / height)))
    rows = math.ceil(count / columns)
    points = []
    for index in range(count):
        column, row = index % columns, index // columns
        points.append((centre[0] - width / 2 + (column + 0.5) * width / columns,
                       centre[1] - height / 2 + (row + 0.5) * height / rows))
    return points, width / columns, height / rows


def local_net(centre, width, height, count, load, layers):
    """Driver at the box's centre, count sinks at its cells' centres, spine along the long side."""
    points, cell_width, cell_height = grid(centre, width, height, count)
    net = Net(centre, layers)
    ends = comb(net, 0, points, 0 if width >= height else 1, load)
    return net, ends, cell_width, cell_height


def farthest(net, ends):
    return max(ends, key=net.elmore)


# Stages

class Stage:
    def __init__(self, role, cell, slew, net, sink, driving_cell=False):
        load = net.capacitance() * 1e-3 if net else 0.0
        self.role = role
        self.cell = cell
        self.load = load
        self.delay = cell.cell_rise(slew, load)
        if driving_cell:
            self.delay -= cell.cell_rise(slew, 0.0)
        self.slew = cell.rise_transition(slew, load)
        self.wire = net.elmore(sink) if net else 0.0
        self.length = net.length() if net else 0.0
        self.sink_slew = math.hypot(self.slew, RAMP * self.wire)


def chain(steps, slew=0.0):
    stages = []
    for role, cell, net, sink in steps:
        stage = Stage(role, cell, slew, net, sink)
        stages.append(stage)
        slew = stage.sink_slew
    return stages


def side_paths(side):
    (west, east), band_count, regions, tap_registers = SIDES[side]
    width = east - west
    band_height = (CORE_NORTH - CORE_SOUTH) / band_count
    centre_x = (west + east) / 2
    bands = [(centre_x, CORE_SOUTH + (index + 0.5) * band_height) for index in range(band_count)]

    # Root net: along the south edge to the side's middle, then north past every band
    root = ROOTS[side]
    root_net = Net(root, UPPER_LAYERS, TRUNK_WIDTH)
    corner = root_net.add(0, (centre_x, root[1]))
    band_ends = comb(root_net, corner, bands, 1, CELLS[TRUNK_CELL].input_capacitance * 1000)

    # Band net: taps at the regions' centres, gate taps on the band's free loads spread evenly
    band = bands[-1]
    region_width = width / regions
    taps = [(west + (index + 0.5) * region_width, band[1]) for index in range(regions)]
    gate_tap_count = BAND_LOADS - regions
    gate_tap_width = width / gate_tap_count
    gate_taps = [(west + (index + 0.5) * gate_tap_width, band[1]) for index in range(gate_tap_count)]
    band_net = Net(band, UPPER_LAYERS, TRUNK_WIDTH)
    ends = comb(band_net, 0, taps + gate_taps, 0, CELLS[TRUNK_CELL].input_capacitance * 1000)
    tap_end = farthest(band_net, [end for end in ends if band_net.points[end] in taps])
    gate_tap_end = farthest(band_net, [end for end in ends if band_net.points[end] in gate_taps])

    # Ungated: tap, one level of buf_16, buf_8 leaves of LEAF_SINKS registers
    leaves = math.ceil(tap_registers / LEAF_SINKS)
    levels = math.ceil(leaves / LEAF_SINKS)
    tap = band_net.points[tap_end]
    tap_net, level_ends, level_width, level_height = local_net(
        tap, region_width, band_height, levels, CELLS[LEVEL_CELL].input_capacitance * 1000, UPPER_LAYERS)
    level = tap_net.points[farthest(tap_net, level_ends)]
    level_net, leaf_ends, leaf_width, leaf_height = local_net(
        level, level_width, level_height, math.ceil(leaves / levels),
        CELLS[LEAF_CELL].input_capacitance * 1000, UPPER_LAYERS)
    leaf = level_net.points[farthest(level_net, leaf_ends)]
    leaf_net, register_ends, _, _ = local_net(
        leaf, leaf_width, leaf_height, LEAF_SINKS, REGISTER_CAPACITANCE * 1000, LEAF_LAYERS)
    ungated = [
        ("root", CELLS[TRUNK_CELL], root_net, farthest(root_net, band_ends)),
        ("band", CELLS[TRUNK_CELL], band_net, tap_end),
        ("tap", CELLS[TRUNK_CELL], tap_net, farthest(tap_net, level_ends)),
        ("tree level", CELLS[LEVEL_CELL], level_net, farthest(level_net, leaf_ends)),
        ("leaf", CELLS[LEAF_CELL], leaf_net, farthest(leaf_net, register_ends)),
    ]

    # Gated: a gate tap over its slice's gates, a gate spanning GATE_SPAN with two leaves
    gate_tap = band_net.points[gate_tap_end]
    gate_tap_net, gate_ends, _, _ = local_net(
        gate_tap, gate_tap_width, band_height, LEAF_SINKS, CELLS[GATE_CELL].input_capacitance * 1000,
        UPPER_LAYERS)
    gate = gate_tap_net.points[farthest(gate_tap_net, gate_ends)]
    gate_net, gate_leaf_ends, half_width, half_height = local_net(
        gate, GATE_SPAN / 2, GATE_SPAN / 2, 2, CELLS[LEAF_CELL].input_capacitance * 1000, UPPER_LAYERS)
    gate_leaf = gate_net.points[farthest(gate_net, gate_leaf_ends)]
    gate_leaf_net, gated_ends, _, _ = local_net(
        gate_leaf, half_width, half_height, LEAF_SINKS, REGISTER_CAPACITANCE * 1000, LEAF_LAYERS)
    gated = [
        ("root", CELLS[TRUNK_CELL], root_net, farthest(root_net, band_ends)),
        ("band", CELLS[TRUNK_CELL], band_net, gate_tap_end),
        ("gate tap", CELLS[TRUNK_CELL], gate_tap_net, farthest(gate_tap_net, gate_ends)),
        ("gate", CELLS[GATE_CELL], gate_net, farthest(gate_net, gate_leaf_ends)),
        ("leaf", CELLS[LEAF_CELL], gate_leaf_net, farthest(gate_leaf_net, gated_ends)),
    ]
    return ungated, gated


def port_net():
    """The pin's net: both roots and the memory branch's first cell, all beside the pin."""
    net = Net(PIN, UPPER_LAYERS)
    load = CELLS[TRUNK_CELL].input_capacitance * 1000
    ends = [net.add(0, root, load) for root in ROOTS.values()]
    corner = net.add(0, (MEMORY_ROOT[0], PIN[1]))
    net.add(corner, MEMORY_ROOT, load)
    return net, max(ends, key=net.elmore)


def print_path(title, stages):
    print(title)
    print(f"  {'stage':<11} {'cell':<15} {'load pF':>7} {'wire um':>7} {'cell ns':>7} {'wire ns':>7} "
          f"{'slew ns':>7} {'at end':>7}")
    arrival = 0.0
    for stage in stages:
        arrival += stage.delay + stage.wire
        print(f"  {stage.role:<11} {stage.cell.name:<15} {stage.load:7.3f} {stage.length:7.0f} "
              f"{stage.delay:7.3f} {stage.wire:7.3f} {stage.sink_slew:7.3f} {arrival:7.3f}")
    return arrival


def main():
    global WIRE, CAPACITANCE_SCALE, CELLS, REGISTER_CAPACITANCE
    top = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="?", default=os.path.join(
        flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--parasitics", default=os.path.join(top, "flow", "parasitics.tcl"))
    parser.add_argument("--constraints", default=os.path.join(top, "constraints", "heron_sdirx.sdc"))
    arguments = parser.parse_args()
    for path in (arguments.liberty, arguments.parasitics, arguments.constraints):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    WIRE, CAPACITANCE_SCALE = read_parasitics(arguments.parasitics)
    port_driver = read_driving_cell(arguments.constraints)
    library = open(arguments.liberty).read().replace("\\\n", " ")
    library = re.sub(r"/\*.*?\*/", " ", library, flags=re.S)
    templates = read_templates(library)
    CELLS = {name: Cell(library, templates, name, "A", "X")
             for name in (port_driver, TRUNK_CELL, LEVEL_CELL, LEAF_CELL)}
    CELLS[GATE_CELL] = Cell(library, templates, GATE_CELL, "CLK", "GCLK")
    REGISTER_CAPACITANCE = pin_capacitance(
        parse_group(TOKEN.findall(cell_text(library, REGISTER_CELL)), 0)[0], REGISTER_CELL, "CLK")

    # Pin to root
    # The timer charges a driving cell only its load-dependent delay, at zero input slew here,
    # because the constraints give the clock port no input transition.
    net, root_end = port_net()
    leg = Stage("pin", CELLS[port_driver], 0.0, net, root_end, driving_cell=True)

    latest = {}
    for side in SIDES:
        for kind, steps in zip(("ungated", "gated"), side_paths(side)):
            stages = [leg] + chain(steps, leg.sink_slew)
            total = sum(stage.delay + stage.wire for stage in stages)
            if kind not in latest or total > latest[kind][0]:
                latest[kind] = (total, side, stages)

    arrivals = []
    for kind in ("ungated", "gated"):
        total, side, stages = latest[kind]
        arrivals.append(print_path(f"Latest {kind} path ({side}), slow corner", stages))
    insertion = max(arrivals)
    print(f"Insertion {insertion:.3f} ns against {INSERTION_TARGET} ns, "
          f"margin {INSERTION_TARGET - insertion:+.3f} ns")

    routing = ROUTED_LEAVES[1] - ROUTED_LEAVES[0] - SKEW_TREE
    print(f"Skew {SKEW_TARGET:.3f} ns: tree {SKEW_TREE:.3f} ns, routing term {routing:.3f} ns before "
          f"the balancing ECO (run 017), {SKEW_TARGET - SKEW_TREE:.3f} ns after it")


if __name__ == "__main__":
    main()
