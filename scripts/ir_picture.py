"""Draws sign-off's static IR drop of each rail as a PNG on a fixed colour scale."""
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402

NETS = ("VDD", "VSS")


def fail(message):
    print(f"ir_picture: {message}", file=sys.stderr)
    sys.exit(2)


def read_layout(path, dbu, masters):
    die = None
    blocks = []
    supply = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            try:
                box = [int(value) / dbu for value in fields[3:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            if fields[0] == "die":
                die = box
            elif fields[0] == "inst" and fields[2] in masters:
                blocks.append((fields[1], box))
            elif fields[0] == "supply":
                supply.append((fields[1], fields[2], box))
    if die is None:
        fail(f"{path} holds no die line")
    return die, blocks, supply


def bump_centres(supply, net, layer, path):
    bumps = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, pin_layer, box in supply
             if name == net and pin_layer == layer]
    if not bumps:
        fail(f"{path} holds no supply pin of {net} on {layer} (the dump needs LAYOUT_SUPPLY_PINS=1)")
    return bumps


def to_pixels(box, die, scale, left, top):
    x0, y0, x1, y1 = box
    return (left + int((x0 - die[0]) * scale), top + int((die[3] - y1) * scale),
            left + int((x1 - die[0]) * scale), top + int((die[3] - y0) * scale))


def draw(path, title, die, blocks, bumps, names, x, y, drop_mv, scale_mv, bin_um, width_px, height_px):
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = min(width_px / die_width, height_px / die_height)
    map_width, map_height = int(round(die_width * scale)), int(round(die_height * scale))

    # worst drop in each bin, empty bins grey
    columns = int(numpy.ceil(die_width / bin_um))
    rows = int(numpy.ceil(die_height / bin_um))
    worst = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((x - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((die[3] - y) / bin_um).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (row, column), drop_mv)
    pixel_columns = numpy.minimum((numpy.arange(map_width) / scale / bin_um).astype(int), columns - 1)
    pixel_rows = numpy.minimum((numpy.arange(map_height) / scale / bin_um).astype(int), rows - 1)
    values = worst[numpy.ix_(pixel_rows, pixel_columns)]
    tile = ir_map.colour(values / scale_mv)
    tile[values < 0] = 225

    margin, title_height, bar_width, label_width = 16, 34, 20, 80
    bar_height = max(map_height, 120)
    width = margin + map_width + 2 * margin + bar_width + label_width
    height = title_height + bar_height + 2 * margin + 14
    image = numpy.full((height, width, 3), 255, numpy.uint8)
    left, top = margin, title_height + margin
    image[top:top + map_height, left:left + map_width] = tile

    # A block that is a single node of the grid (a partition at the top) takes that node's colour over its outline.
    for name, box in blocks:
        box_left, box_top, box_right, box_bottom = to_pixels(box, die, scale, left, top)
        inside = (x >= box[0]) & (x <= box[2]) & (y >= box[1]) & (y <= box[3])
        own = names == name
        if own.any() and not (inside & ~own).any():
            image[box_top:box_bottom, box_left:box_right] = ir_map.colour(numpy.array(drop_mv[own].max() / scale_mv))
        ir_map.frame(image, box_left, box_top, box_right, box_bottom, 60)

    # bumps as black squares, the worst node as a black ring
    for bump_x, bump_y in bumps:
        centre_x = left + int((bump_x - die[0]) * scale)
        centre_y = top + int((die[3] - bump_y) * scale)
        image[centre_y - 3:centre_y + 4, centre_x - 3:centre_x + 4] = 0
    index = int(numpy.argmax(drop_mv))
    centre_x = left + int((x[index] - die[0]) * scale)
    centre_y = top + int((die[3] - y[index]) * scale)
    ir_map.frame(image, centre_x - 6, centre_y - 6, centre_x + 7, centre_y + 7, 0, 2)

    ir_map.frame(image, left - 2, top - 2, left + map_width + 2, top + map_height + 2, 0, 2)
    ir_map.text(image, margin, 10, title)

    # colour bar, zero at the bottom
    bar_left = left + map_width + 2 * margin
    fractions = numpy.linspace(1.0, 0.0, bar_height)
    image[top:top + bar_height, bar_left:bar_left + bar_width] = ir_map.colour(fractions)[:, None, :]
    ir_map.frame(image, bar_left - 1, top - 1, bar_left + bar_width + 1, top + bar_height + 1, 0)
    for step in range(5):
        value = scale_mv * step / 4
        label_top = top + int((1 - step / 4) * (bar_height - 1))
        image[label_top, bar_left + bar_width:bar_left + bar_width + 5] = 0
        label_y = min(max(label_top - 7, top), top + bar_height - 14)
        ir_map.text(image, bar_left + bar_width + 8, label_y, f"{value:g}")
    ir_map.text(image, bar_left, top + bar_height + 6, "mV")
    ir_map.write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off's IR folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage (V)")
    parser.add_argument("--scale", type=float, required=True, help="drop at the top of the colour scale (mV)")
    parser.add_argument("--out", required=True, help="output stem, _VDD.png and _VSS.png are added")
    parser.add_argument("--label", default="", help="run name at the start of the title")
    parser.add_argument("--layout", help="text dump of the layout by layout_dump.tcl")
    parser.add_argument("--outline", nargs="+", default=["mcr_port", "fakeregfile_128x64"],
                        help="masters drawn as outlines")
    parser.add_argument("--bumps", metavar="LAYER", help="mark the layout's supply pins on this layer as bumps")
    parser.add_argument("--dbu", type=float, default=1000.0, help="database units a micron in the dump")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size (um)")
    parser.add_argument("--width", type=int, default=800, help="largest map width (pixels)")
    parser.add_argument("--height", type=int, default=640, help="largest map height (pixels)")
    args = parser.parse_args()
    if args.bumps and not args.layout:
        fail("--bumps takes the supply pins of --layout")
    if args.supply <= 0 or args.scale <= 0 or args.bin <= 0:
        fail("--supply, --scale and --bin must be positive")
    missing = set(args.label) - set(ir_map.FONT)
    if missing:
        fail(f"the label uses characters without a glyph: {''.join(sorted(missing))}")

    layout = read_layout(args.layout, args.dbu, set(args.outline)) if args.layout else None
    for net in NETS:
        path = os.path.join(args.folder, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            fail(f"no {path}")
        names, x, y, volts = ir_map.read_voltages(path)
        drop_mv = 1000 * (args.supply - volts if net == "VDD" else volts)

        # the supply must be the one of the run, where its script is at hand
        script = os.path.join(args.folder, f"{net}.tcl")
        if os.path.isfile(script):
            with open(script) as handle:
                found = re.search(r'set ::so::volts "([^"]+)"', handle.read())
            if found and abs(float(found.group(1)) - args.supply) > 1e-9:
                fail(f"--supply {args.supply} V, where {script} ran at {found.group(1)} V")

        # a drop below zero or above half the supply means the wrong supply or the wrong rail
        if drop_mv.min() < -0.01 or drop_mv.max() > 500 * args.supply:
            fail(f"{path}: drop from {drop_mv.min():.2f} to {drop_mv.max():.2f} mV at {args.supply} V")

        if layout:
            die, blocks, supply_pins = layout
        else:
            die, blocks, supply_pins = [x.min(), y.min(), x.max(), y.max()], [], []
        if x.min() < die[0] - 1 or x.max() > die[2] + 1 or y.min() < die[1] - 1 or y.max() > die[3] + 1:
            fail(f"nodes of {path} lie outside the die {die}: wrong layout or --dbu")
        bumps = bump_centres(supply_pins, net, args.bumps, args.layout) if args.bumps else []
        for bump_x, bump_y in bumps:
            if not (die[0] <= bump_x <= die[2] and die[1] <= bump_y <= die[3]):
                fail(f"bump ({bump_x}, {bump_y}) of {net} lies outside the die {die}")

        index = int(numpy.argmax(drop_mv))
        title = f"{args.label} {net} drop, worst {drop_mv[index]:.2f} mV ({x[index]:.1f}, {y[index]:.1f})".strip()
        output = f"{args.out}_{net}.png"
        draw(output, title, die, blocks, bumps, names, x, y, drop_mv, args.scale, args.bin, args.width, args.height)
        print(f"ir_picture: {output}, worst {drop_mv[index]:.2f} mV at ({x[index]:.2f}, {y[index]:.2f}) "
              f"{names[index]}, average {drop_mv.mean():.3f} mV, {len(drop_mv)} nodes")


if __name__ == "__main__":
    main()
