"""Splits sign-off's worst static IR drop of each rail into the metal and via layers of its path to a source."""
import argparse
import heapq
import os
import re
import subprocess
import sys

import numpy

NETS = ("VDD", "VSS")
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# The grid's resistances come from the solver itself, so that they are those of sign-off's run. The netlist ends in
# an error on the sinks because no power is set, after the whole resistive network is written.
GRID_SCRIPT = """read_db {odb}
set tech [ord::get_db_tech]
foreach {{layer ohms}} {{{ohms}}} {{
  [$tech findLayer $layer] setResistance $ohms
}}
set_pdnsim_net_voltage -net {net} -voltage {volts}
catch {{write_pg_spice -net {net} {spice}}} message
puts "ir_breakdown: $message"
"""


def fail(message):
    print(f"ir_breakdown: {message}", file=sys.stderr)
    sys.exit(2)


def dbu(text):
    return round(float(text) * 1000)


def read_setup(folder, net):
    path = os.path.join(folder, f"{net}.tcl")
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        text = handle.read()
    ohms = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', text)
    odb = re.search(r'set ::so::odb "([^"]+)"', text)
    start = text.find("set ::so::sources")
    if not ohms or not volts or not odb or start < 0:
        fail(f"{path} lacks the layer resistances, voltage, layout or sources")
    pairs = ohms.group(1).replace('"', "").split()
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                         text[start:text.find("\n", start)])
    if not sources:
        fail(f"{path} names no source")
    return dict(zip(pairs[::2], pairs[1::2])), float(volts.group(1)), odb.group(1), sources


def write_grid(odb, ohms, net, volts, spice):
    script = spice[:-3] + ".tcl"
    with open(script, "w") as handle:
        handle.write(GRID_SCRIPT.format(odb=odb, ohms=" ".join(f"{k} {v}" for k, v in ohms.items()), net=net,
                                        volts=volts, spice=spice))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True)
    with open(spice[:-3] + ".log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(spice):
        fail(f"openroad wrote no grid netlist of {net}, see {spice[:-3]}.log")


def node_key(name):
    kind, layer, x, y = re.fullmatch(r"(\w*?)Node_(\w+?)_(-?\d+)_(-?\d+)", name).groups()
    return kind, (layer, int(x), int(y))


def read_grid(spice):
    resistance = {}
    terminals = {}
    pins = set()
    with open(spice) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            _, first, second, value = line.split()
            (kind0, node0), (kind1, node1) = node_key(first), node_key(second)
            if kind0 == "ITerm" or kind1 == "ITerm":
                terminal, rail = (node0, node1) if kind0 == "ITerm" else (node1, node0)
                terminals[terminal] = rail
            elif kind0 == "BPin" or kind1 == "BPin":
                pins.add(node1 if kind0 == "BPin" else node0)
            elif not kind0 and not kind1:
                resistance[(node0, node1)] = resistance[(node1, node0)] = float(value[2:])
    if not resistance:
        fail(f"{spice} holds no resistor of the grid")
    return resistance, terminals, pins


def table(path, header, parse):
    """Numbered rows of one of sign-off's CSV files, each through parse, which raises ValueError on a bad row."""
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        found = handle.readline().strip()
        if found != header:
            fail(f"{path}: unexpected header '{found}'")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != header.count(",") + 1:
                    raise ValueError
                row = parse(fields)
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            yield number, row


def current_row(fields):
    amps = float(fields[6])
    if amps < 0:
        raise ValueError
    return (fields[0], dbu(fields[1]), dbu(fields[2])), (fields[3], dbu(fields[4]), dbu(fields[5])), amps


def voltage_row(fields):
    return fields[0], (fields[2], dbu(fields[3]), dbu(fields[4])), float(fields[5])


def read_currents(path):
    index = {}
    first, second, current = [], [], []
    for _, (node0, node1, amps) in table(path, CURRENT_HEADER, current_row):
        first.append(index.setdefault(node0, len(index)))
        second.append(index.setdefault(node1, len(index)))
        current.append(amps)
    if not current:
        fail(f"{path} holds no resistor")
    return index, numpy.array(first), numpy.array(second), numpy.array(current)


def resistances(index, first, second, grid, spice, centres):
    """Resistance of each resistor of the current file, from the grid netlist.

    Sign-off feeds each source from a node at its centre, through the pad, to the nearest node of the grid, and that
    node splits the strap beside it where the netlist of the layout alone does not. Such a feed takes the resistance
    per micron of the pad, which the netlist has beside the supply pin's node, over its straight length, and such a
    piece of strap the median of its layer."""
    resistance, _, pins = grid
    nodes = list(index)
    ohms = numpy.full(len(first), numpy.nan)
    lengths = numpy.zeros(len(first))
    feeds = numpy.zeros(len(first), bool)
    pads = numpy.zeros(len(first), bool)
    layers = []
    for edge, (node0, node1) in enumerate(zip(first, second)):
        start, end = nodes[node0], nodes[node1]
        layers.append(start[0] if start[0] == end[0] else "")
        lengths[edge] = numpy.hypot(start[1] - end[1], start[2] - end[2]) / 1000
        feeds[edge] = start in centres or end in centres
        pads[edge] = start in pins or end in pins
        value = resistance.get((start, end))
        if value is not None:
            ohms[edge] = value
        elif not layers[-1]:
            fail(f"via {start} to {end} is not in {spice}")
    layers = numpy.array(layers)
    for layer in sorted(set(layers[numpy.isnan(ohms)])):
        for kind, chosen, sample in (("feeds", feeds, pads), ("pieces", ~feeds, ~pads)):
            missing = (layers == layer) & numpy.isnan(ohms) & chosen
            known = (layers == layer) & ~numpy.isnan(ohms) & sample & (lengths > 0)
            if not missing.any():
                continue
            if not known.any():
                fail(f"no {layer} resistor in {spice} to take the missing {kind} from")
            value = float(numpy.median(ohms[known] / lengths[known]))
            ohms[missing] = value * lengths[missing]
            print(f"ir_breakdown: {missing.sum()} {layer} {kind} are not in {spice}, taken at {value:.4f} ohm/um")
    return ohms


def drops(index, first, second, step, sources):
    """Drop at every node, in volts.

    The currents have no sign, so the nodes are settled in order of drop, as in a shortest-path search. A node's
    neighbours that are settled before it have less drop, so the current flows from it to them and its drop is theirs
    plus I*R of the resistor between them."""
    neighbours = [[] for _ in index]
    for edge, (node0, node1) in enumerate(zip(first, second)):
        neighbours[node0].append((node1, edge))
        neighbours[node1].append((node0, edge))
    drop = numpy.full(len(index), numpy.inf)
    queue = []
    for (layer, x, y), node in index.items():
        if any(layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in sources):
            drop[node] = 0.0
            queue.append((0.0, node))
    if not queue:
        fail("no node of the grid lies on a source")
    settled = numpy.zeros(len(index), bool)
    while queue:
        value, node = heapq.heappop(queue)
        if settled[node]:
            continue
        settled[node] = True
        for other, edge in neighbours[node]:
            if not settled[other] and value + step[edge] < drop[other]:
                drop[other] = value + step[edge]
                heapq.heappush(queue, (drop[other], other))
    if not settled.all():
        fail(f"{(~settled).sum()} nodes are not connected to a source")
    return drop, neighbours


def check_voltages(path, net, supply, index, terminals, drop, wanted):
    worst = (-1.0, None)
    total, count, error = 0.0, 0, 0.0
    found = None
    for number, (name, terminal, volts) in table(path, VOLTAGE_HEADER, voltage_row):
        measured = supply - volts if net == "VDD" else volts
        node = index.get(terminals.get(terminal, terminal))
        if node is None:
            fail(f"{path}:{number}: pin of {name} is on no node of the grid")
        if name == wanted:
            found = node
        error = max(error, abs(drop[node] - measured))
        total += measured
        count += 1
        if measured > worst[0]:
            worst = (measured, name)
    if count == 0:
        fail(f"{path} holds no pin")
    if wanted and found is None:
        fail(f"{path} has no pin of {wanted}")
    return worst, total / count, error, found


def layer_of(node0, node1):
    if node0[0] == node1[0]:
        return node0[0]
    low = min(int(node0[0][1:]), int(node1[0][1:]))
    return f"V{low}"


def steepest_path(start, drop, neighbours, first, second, nodes):
    shares = {}
    path = [start]
    node = start
    while drop[node] > 0:
        other, edge = min(neighbours[node], key=lambda pair: drop[pair[0]])
        if drop[other] >= drop[node]:
            fail(f"no descent from node {nodes[node]}")
        layer = layer_of(nodes[first[edge]], nodes[second[edge]])
        shares[layer] = shares.get(layer, 0.0) + drop[node] - drop[other]
        node = other
        path.append(node)
    return shares, path


def segments(path, drop, nodes):
    """The path as runs on one layer, each with its ends and its drop."""
    runs = []
    for here, there in zip(path, path[1:]):
        layer = layer_of(nodes[here], nodes[there])
        if runs and runs[-1][0] == layer:
            runs[-1][2] = nodes[there]
            runs[-1][3] += drop[here] - drop[there]
        else:
            runs.append([layer, nodes[here], nodes[there], drop[here] - drop[there]])
    for layer, start, end, value in runs:
        print(f"  {layer:<3} ({start[1] / 1000:.3f}, {start[2] / 1000:.3f}) to ({end[1] / 1000:.3f}, "
              f"{end[2] / 1000:.3f}) {1000 * value:.3f} mV")


def order(layer):
    return (int(layer[1:]), layer[0] == "V")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off's IR folder (NET.tcl, NET.current.csv, NET.voltage.csv)")
    parser.add_argument("--grid", required=True, help="folder for the grid netlists (NET.sp), made when missing")
    parser.add_argument("--odb", help="layout of the run, when it has moved from where the run read it")
    parser.add_argument("--tolerance", type=float, default=0.02, help="largest error against the pins (mV)")
    parser.add_argument("--path", action="store_true", help="print the path run by run")
    parser.add_argument("--start", help="instance whose pin starts the path instead of the worst node")
    args = parser.parse_args()
    os.makedirs(args.grid, exist_ok=True)

    rows = []
    for net in NETS:
        ohms, volts, odb, boxes = read_setup(args.folder, net)
        odb = args.odb or odb
        sources = [(layer, *map(int, box)) for layer, *box in boxes]
        index, first, second, current = read_currents(os.path.join(args.folder, f"{net}.current.csv"))
        spice = os.path.join(args.grid, f"{net}.sp")
        if not os.path.isfile(spice):
            if not os.path.isfile(odb):
                fail(f"no layout {odb} to make the grid netlist of {net}")
            write_grid(odb, ohms, net, volts, spice)
        grid = read_grid(spice)
        centres = {(layer, (x0 + x1) // 2, (y0 + y1) // 2) for layer, x0, y0, x1, y1 in sources}
        step = current * resistances(index, first, second, grid, spice, centres)
        drop, neighbours = drops(index, first, second, step, sources)

        # the drops rebuilt from the resistors must give sign-off's own at every pin
        (worst, worst_name), average, error, chosen = check_voltages(
            os.path.join(args.folder, f"{net}.voltage.csv"), net, volts, index, grid[1], drop, args.start)
        if 1000 * error > args.tolerance:
            fail(f"{net}: rebuilt drops differ from sign-off's by up to {1000 * error:.4f} mV")

        nodes = list(index)
        start = int(numpy.argmax(drop)) if chosen is None else chosen
        shares, path = steepest_path(start, drop, neighbours, first, second, nodes)
        end = nodes[path[-1]]
        print(f"{net}: worst {1000 * worst:.2f} mV at {worst_name}, path from {args.start or 'the worst'} node {nodes[start][0]} "
              f"({nodes[start][1] / 1000:.3f}, {nodes[start][2] / 1000:.3f}) {1000 * drop[start]:.2f} mV, "
              f"average {1000 * average:.3f} mV, {len(path) - 1} resistors to the source at {end[0]} "
              f"({end[1] / 1000:.3f}, {end[2] / 1000:.3f}), pins within {1000 * error:.4f} mV")
        if args.path:
            segments(path, drop, nodes)
        rows.append((net, drop[start], shares))

    layers = sorted({layer for _, _, shares in rows for layer in shares}, key=order)
    print(f"{'layer':<6}" + "".join(f"{net + ' mV':>10}{'%':>7}" for net, _, _ in rows))
    for layer in layers:
        cells = ""
        for _, total, shares in rows:
            value = shares.get(layer, 0.0)
            cells += f"{1000 * value:>10.2f}{100 * value / total:>7.1f}"
        print(f"{layer:<6}{cells}")
    print(f"{'total':<6}" + "".join(f"{1000 * total:>10.2f}{100.0:>7.1f}" for _, total, _ in rows))


if __name__ == "__main__":
    main()
