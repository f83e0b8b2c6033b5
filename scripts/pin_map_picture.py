import argparse
import os
import re
import sys
from collections import Counter

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402

GROUPS = [
    ("s_axi_*", r"s_axi_", (150, 60, 190)),
    ("in_*", r"in_", (40, 110, 210)),
    ("clk, axi_clk", r"(axi_)?clk$", (220, 30, 30)),
    ("rst_n, axi_rst_n", r"(axi_)?rst_n$", (240, 140, 0)),
    ("scan_en, test_mode", r"(scan_en|test_mode)$", (0, 160, 160)),
    ("scan_in, scan_out", r"scan_(in|out)\[", (90, 170, 30)),
    ("eg_*", r"eg_", (200, 50, 140)),
    ("cr_*", r"cr_", (225, 180, 0)),
]
SINGLES = ("clk, axi_clk", "rst_n, axi_rst_n", "scan_en, test_mode")
BUMPS = {"VDD": (190, 40, 40), "VSS": (40, 40, 190)}
PARTITION_FILL = (212, 212, 212)
DIE_FILL = (246, 246, 246)

LETTERS = {
    "a": (0, 0, 14, 1, 15, 17, 15), "b": (16, 16, 22, 25, 17, 17, 30), "e": (0, 0, 14, 17, 31, 16, 14),
    "f": (6, 9, 8, 28, 8, 8, 8), "g": (0, 15, 17, 17, 15, 1, 14), "h": (16, 16, 22, 25, 17, 17, 17),
    "i": (4, 0, 12, 4, 4, 4, 14), "j": (2, 0, 6, 2, 2, 18, 12), "k": (16, 16, 18, 20, 24, 20, 18),
    "l": (12, 4, 4, 4, 4, 4, 14), "n": (0, 0, 22, 25, 17, 17, 17), "q": (0, 0, 13, 19, 15, 1, 1),
    "u": (0, 0, 17, 17, 17, 19, 13), "v": (0, 0, 17, 17, 17, 10, 4), "x": (0, 0, 17, 10, 4, 10, 17),
    "y": (0, 0, 17, 17, 15, 1, 14), "z": (0, 0, 31, 2, 4, 8, 31), "M": (17, 27, 21, 21, 17, 17, 17),
    "R": (30, 17, 17, 30, 20, 18, 17), "Y": (17, 17, 10, 4, 4, 4, 4), "*": (0, 4, 21, 14, 21, 4, 0),
}
GLYPHS = {**ir_map.FONT, **LETTERS}


def fail(message):
    print(f"pin_map_picture: {message}", file=sys.stderr)
    sys.exit(2)


def read_dump(path):
    if not os.path.isfile(path):
        fail(f"no dump {path}")
    units, die = None, None
    partitions, pins, bumps = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            kind, name, extra = fields[:3]
            try:
                box = [int(value) for value in fields[3:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            if kind == "units":
                units = box[0]
            elif kind == "die":
                die = box
            elif kind == "partition":
                partitions.append((name, extra, box))
            elif kind == "pin":
                pins.append((name, extra, box))
            elif kind == "supply":
                bumps.append((name, extra, box))
            else:
                fail(f"{path}:{number}: unknown kind {kind}")
    if not units or die is None:
        fail(f"{path} holds no units or die line")
    if not partitions or not pins or not bumps:
        fail(f"{path} needs partitions, pins and supply pins, found {len(partitions)}, {len(pins)} and {len(bumps)}")
    scale = 1.0 / units
    die = [value * scale for value in die]
    partitions = [(name, orientation, [value * scale for value in box]) for name, orientation, box in partitions]
    pins = [(name, layer, [value * scale for value in box]) for name, layer, box in pins]
    bumps = [(net, layer, [value * scale for value in box]) for net, layer, box in bumps]
    return die, sorted(partitions, key=lambda item: item[2][0]), pins, bumps


def group_of(name):
    for index, (_, pattern, _) in enumerate(GROUPS):
        if re.match(pattern, name):
            return index
    fail(f"port {name} belongs to no group")


def edge_of(name, box, die):
    sides = [side for side, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                        ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touches]
    if len(sides) != 1:
        fail(f"pin {name} at {box} is not on exactly one die edge")
    return sides[0]


def text(image, x, y, string, shade=(0, 0, 0), scale=2):
    for character in string:
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for '{character}'")
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = shade
        x += 6 * scale


def text_width(string, scale=2):
    return 6 * scale * len(string) - scale


class Panel:
    def __init__(self, window, left, top, scale):
        self.window = window
        self.left = left
        self.top = top
        self.scale = scale
        self.width = int(round((window[2] - window[0]) * scale))
        self.height = int(round((window[3] - window[1]) * scale))

    def x(self, um):
        return self.left + int(round((um - self.window[0]) * self.scale))

    def y(self, um):
        return self.top + int(round((self.window[3] - um) * self.scale))

    def fill(self, image, box, shade):
        left = max(self.x(box[0]), self.left)
        right = min(self.x(box[2]), self.left + self.width)
        top = max(self.y(box[3]), self.top)
        bottom = min(self.y(box[1]), self.top + self.height)
        if left < right and top < bottom:
            image[top:bottom, left:right] = shade

    def draw(self, image, die, partitions, pins, bumps, tick, labels):
        self.fill(image, die, DIE_FILL)
        for name, orientation, box in partitions:
            self.fill(image, box, PARTITION_FILL)
            self.frame_clipped(image, box, (110, 110, 110), 1)
            if labels:
                label = f"{name} {orientation}"
                centre = (self.x(box[0]) + self.x(box[2])) // 2
                text(image, centre - text_width(label) // 2, self.y(box[3]) + 8, label, (70, 70, 70))
        for net, _, box in bumps:
            self.frame_clipped(image, box, BUMPS[net], 2)
        self.frame_clipped(image, die, (0, 0, 0), 2)

        # Pins are drawn as ticks outside the die edge, since their shapes are far below a pixel. The six single
        # pins of clocks, resets and test controls get longer ticks, so that they stand out among the ingress.
        for group, edge, box in pins:
            shade = GROUPS[group][2]
            length = 2 * tick if GROUPS[group][0] in SINGLES else tick
            centre_x = (box[0] + box[2]) / 2
            centre_y = (box[1] + box[3]) / 2
            if edge in ("south", "north"):
                if not self.window[0] <= centre_x <= self.window[2]:
                    continue
                x = self.x(centre_x)
                if edge == "south" and self.window[1] <= die[1]:
                    edge_y = self.y(die[1])
                    image[edge_y + 2:edge_y + 2 + length, x] = shade
                elif edge == "north" and self.window[3] >= die[3]:
                    edge_y = self.y(die[3])
                    image[edge_y - 1 - length:edge_y - 1, x] = shade
            else:
                if not self.window[1] <= centre_y <= self.window[3]:
                    continue
                y = self.y(centre_y)
                if edge == "west" and self.window[0] <= die[0]:
                    edge_x = self.x(die[0])
                    image[y, edge_x - 1 - length:edge_x - 1] = shade
                elif edge == "east" and self.window[2] >= die[2]:
                    edge_x = self.x(die[2])
                    image[y, edge_x + 2:edge_x + 2 + length] = shade

    def frame_clipped(self, image, box, shade, width):
        left, right = self.x(box[0]), self.x(box[2])
        top, bottom = self.y(box[3]), self.y(box[1])
        for x0, x1, y0, y1 in ((left, right, top, top + width), (left, right, bottom - width, bottom),
                               (left, left + width, top, bottom), (right - width, right, top, bottom)):
            x0, x1 = max(x0, self.left), min(x1, self.left + self.width)
            y0, y1 = max(y0, self.top), min(y1, self.top + self.height)
            if x0 < x1 and y0 < y1:
                image[y0:y1, x0:x1] = shade


def centre_gap(partitions):
    gaps = [(partitions[i + 1][2][0] - partitions[i][2][2], i) for i in range(len(partitions) - 1)]
    if not gaps:
        fail("the centre region needs at least two partitions")
    _, index = max(gaps)
    return partitions[index][2][2], partitions[index + 1][2][0]


def summary(pins, bumps):
    counts = Counter((GROUPS[group][0], edge, layer) for group, edge, _, layer in pins)
    for (name, edge, layer), count in sorted(counts.items(), key=lambda item: [g[0] for g in GROUPS].index(item[0][0])):
        print(f"{name:20s} {edge:6s} {layer:4s} {count:5d}")
    print(f"{'signal pins':20s} {'':6s} {'':4s} {len(pins):5d}")
    for (net, layer), count in sorted(Counter((net, layer) for net, layer, _ in bumps).items()):
        print(f"{net + ' bumps':20s} {'':6s} {layer:4s} {count:5d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="text dump of the top by pin_map_dump.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--label", default="", help="run name for the title")
    parser.add_argument("--width", type=int, default=1600, help="picture width (pixels)")
    args = parser.parse_args()

    die, partitions, raw_pins, bumps = read_dump(args.dump)
    pins = []
    for name, layer, box in raw_pins:
        pins.append((group_of(name), edge_of(name, box, die), box, layer))
    for net, _, _ in bumps:
        if net not in BUMPS:
            fail(f"supply pin of unknown net {net}")
    summary(pins, bumps)
    drawn = [(group, edge, box) for group, edge, box, _ in pins]

    margin, tick, gap = 24, 12, 28
    width = args.width
    title = f"mcr_top, {die[2] - die[0]:g} x {die[3] - die[1]:g} um, pins and bumps"
    if args.label:
        title += f" of run {args.label}"

    # whole die
    die_scale = (width - 2 * margin - 2 * tick) / (die[2] - die[0])
    whole = Panel(die, margin + tick, margin + 24 + tick, die_scale)

    # west edge up to the first partition's corner, and the middle of the south edge between the inner partitions
    first = partitions[0][2]
    west_window = [die[0] - 0.5, die[1], first[0] + 3.0, first[1] + 2.0]
    west_east, east_west = centre_gap(partitions)
    south_window = [west_east - 3.0, die[1], east_west + 3.0, first[1] + 1.0]
    detail_top = whole.top + whole.height + 2 * tick + gap + 24
    west_scale = 22.0
    west = Panel(west_window, margin + tick, detail_top, west_scale)
    south_left = west.left + west.width + gap + tick
    south_scale = (width - south_left - margin) / (south_window[2] - south_window[0])
    south = Panel(south_window, south_left, detail_top, south_scale)

    legend_top = max(west.top + west.height, south.top + south.height) + 2 * tick + gap
    height = legend_top + 2 * 22 + margin
    image = numpy.full((height, width, 3), 255, numpy.uint8)

    text(image, margin, margin // 2, title)
    whole.draw(image, die, partitions, drawn, bumps, tick, labels=True)
    text(image, west.left, west.top - 22, "west edge")
    west.draw(image, die, partitions, drawn, bumps, tick, labels=False)
    text(image, south.left, south.top - 22, "middle of the south edge")
    south.draw(image, die, partitions, drawn, bumps, tick, labels=False)

    # legend, wrapped to the picture width
    entries = [(name, shade, "fill") for name, _, shade in GROUPS]
    entries += [(f"{net} bump", shade, "frame") for net, shade in BUMPS.items()]
    x, y = margin, legend_top
    for name, shade, style in entries:
        entry_width = 16 + 8 + text_width(name) + 28
        if x + entry_width > width - margin:
            x, y = margin, y + 22
        if style == "fill":
            image[y:y + 14, x:x + 14] = shade
        else:
            ir_map.frame(image, x, y, x + 14, y + 14, shade, 2)
        text(image, x + 22, y, name)
        x += entry_width

    ir_map.write_png(args.png, image)
    size = os.path.getsize(args.png)
    print(f"pin_map_picture: {args.png}, {width} x {height} pixels, {size // 1024} KB")
    if size > 200 * 1024:
        fail(f"{args.png} is {size // 1024} KB, more than 200 KB")


if __name__ == "__main__":
    main()
