"""Draws the global-route congestion of a level, dumped by congestion_dump.tcl, as a PNG."""
import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402
import pin_map_picture  # noqa: E402

GLYPHS = {
    **pin_map_picture.GLYPHS,
    "%": (24, 25, 2, 4, 8, 19, 3), ">": (8, 4, 2, 1, 2, 4, 8), "/": (1, 1, 2, 4, 8, 16, 16),
    ":": (0, 12, 12, 0, 12, 12, 0), "+": (0, 4, 4, 31, 4, 4, 0), "G": (14, 17, 16, 23, 17, 17, 15),
    "H": (17, 17, 17, 31, 17, 17, 17), "L": (16, 16, 16, 16, 16, 16, 31), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "T": (31, 4, 4, 4, 4, 4, 4),
}
OVER = numpy.array([230, 60, 230], numpy.uint8)
LIMIT_BYTES = 300_000


def fail(message):
    print(f"congestion_picture: {message}", file=sys.stderr)
    sys.exit(2)


def integers(fields, path, number, line):
    try:
        return [int(value) for value in fields]
    except ValueError:
        fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")


def read_dump(path):
    if not os.path.isfile(path):
        fail(f"no dump {path}")
    units = die = columns = rows = None
    layers, macros, gcells = [], [], []
    macro_count = gcell_count = None
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path} is not a text dump")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "database":
            continue
        if kind == "units" and len(fields) == 2:
            units = integers(fields[1:], path, number, line)[0]
        elif kind == "die" and len(fields) == 5:
            die = integers(fields[1:], path, number, line)
        elif kind == "layer" and len(fields) == 4 and fields[2] in ("HORIZONTAL", "VERTICAL"):
            layers.append((fields[1], fields[2]))
        elif kind in ("gridx", "gridy") and len(fields) >= 3:
            values = integers(fields[1:], path, number, line)
            if values[0] != len(values) - 1 or values[1:] != sorted(values[1:]):
                fail(f"{path}:{number}: {kind} holds {len(values) - 1} rising edges, not {values[0]}")
            if kind == "gridx":
                columns = values[1:]
            else:
                rows = values[1:]
        elif kind == "macro" and len(fields) == 7:
            macros.append((fields[1], fields[2], integers(fields[3:], path, number, line)))
        elif kind == "macros" and len(fields) == 2:
            macro_count = integers(fields[1:], path, number, line)[0]
        elif kind == "gcell" and len(fields) == 5 + 2 * len(layers) and layers:
            try:
                gcells.append([float(value) for value in fields[1:]])
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
        elif kind == "gcells" and len(fields) == 2:
            gcell_count = integers(fields[1:], path, number, line)[0]
        else:
            fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")

    missing = [name for name, value in (("units", units), ("die", die), ("layer", layers or None),
                                        ("gridx", columns), ("gridy", rows), ("macros", macro_count),
                                        ("gcells", gcell_count)) if value is None]
    if missing:
        fail(f"{path} lacks the section {', '.join(missing)}")
    if units <= 0 or die[2] <= die[0] or die[3] <= die[1]:
        fail(f"{path}: units {units} and die {die} make no outline")
    if macro_count != len(macros):
        fail(f"{path} lists {len(macros)} macros where its count says {macro_count}")
    if gcell_count != len(gcells) or gcell_count != len(columns) * len(rows):
        fail(f"{path} holds {len(gcells)} gcells, its count says {gcell_count} and the grid "
             f"{len(columns)} x {len(rows)}, so the dump is cut short")

    if columns[0] < die[0] or columns[-1] >= die[2] or rows[0] < die[1] or rows[-1] >= die[3]:
        fail(f"{path}: the gcell grid does not lie inside the die {die}")
    table = numpy.array(gcells)
    if not numpy.isfinite(table).all() or (table[:, 2:] < 0).any():
        fail(f"{path} has a gcell with a negative or non-numeric value")
    column, row = table[:, 0].astype(int), table[:, 1].astype(int)
    if column.min() < 0 or column.max() >= len(columns) or row.min() < 0 or row.max() >= len(rows):
        fail(f"{path} has gcells outside its grid")
    shape = (len(rows), len(columns))
    split, worst_layer = numpy.zeros(shape), numpy.zeros(shape)
    usage = numpy.zeros((len(layers), *shape))
    capacity = numpy.zeros((len(layers), *shape))
    split[row, column] = table[:, 2]
    worst_layer[row, column] = table[:, 3]
    usage[:, row, column] = table[:, 4::2].T
    capacity[:, row, column] = table[:, 5::2].T

    scale = 1.0 / units
    return {
        "die": [value * scale for value in die],
        "layers": layers,
        "columns": numpy.append(numpy.array(columns) * scale, die[2] * scale),
        "rows": numpy.append(numpy.array(rows) * scale, die[3] * scale),
        "macros": [(name, master, [value * scale for value in box]) for name, master, box in macros],
        "split": split,
        "worst_layer": worst_layer,
        "usage": usage,
        "capacity": capacity,
    }


# gcell under the leading edge of every pixel, where each pixel's maximum starts
def pixel_starts(edges, origin, scale, pixels):
    starts = numpy.searchsorted(edges, origin + numpy.arange(pixels) / scale, side="right") - 1
    return numpy.clip(starts, 0, len(edges) - 2)


def text(image, x, y, string, scale=2):
    for character in string:
        for row, bits in enumerate(GLYPHS[character]):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = 0
        x += 6 * scale


def draw(path, title, dump, ratio, width_px, height_px):
    die = dump["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = min(width_px / die_width, height_px / die_height)
    map_width, map_height = max(int(round(die_width * scale)), 1), max(int(round(die_height * scale)), 1)

    # worst gcell under each pixel, so that a hot gcell stays visible on a large level
    across = numpy.maximum.reduceat(ratio, pixel_starts(dump["columns"], die[0], scale, map_width), axis=1)
    flipped = die[3] - dump["rows"][::-1]
    down = pixel_starts(flipped, 0.0, scale, map_height)
    values = numpy.maximum.reduceat(across[::-1], down, axis=0)
    tile = ir_map.colour(values)
    tile[values > 1.0] = OVER

    margin, title_height, bar_width, label_width = 16, 34, 20, 70
    bar_height = max(map_height, 140)
    over_height = max(bar_height // 8, 12)
    width = margin + map_width + 2 * margin + bar_width + label_width
    width = max(width, 2 * margin + 12 * len(title))
    height = title_height + over_height + bar_height + 2 * margin + 14
    image = numpy.full((height, width, 3), 255, numpy.uint8)
    left, top = margin, title_height + margin + over_height
    image[top:top + map_height, left:left + map_width] = tile

    for _, _, box in dump["macros"]:
        box_left = left + int((box[0] - die[0]) * scale)
        box_right = left + int((box[2] - die[0]) * scale)
        box_top = top + int((die[3] - box[3]) * scale)
        box_bottom = top + int((die[3] - box[1]) * scale)
        ir_map.frame(image, box_left, box_top, max(box_right, box_left + 2), max(box_bottom, box_top + 2), 255, 2)
        ir_map.frame(image, box_left, box_top, max(box_right, box_left + 2), max(box_bottom, box_top + 2), 40)
    ir_map.frame(image, left - 2, top - 2, left + map_width + 2, top + map_height + 2, 0, 2)
    text(image, margin, 10, title)

    # colour bar from 0 to 100%, with a block above it for overflow
    bar_left = left + map_width + 2 * margin
    fractions = numpy.linspace(1.0, 0.0, bar_height)
    image[top:top + bar_height, bar_left:bar_left + bar_width] = ir_map.colour(fractions)[:, None, :]
    image[top - over_height:top - 2, bar_left:bar_left + bar_width] = OVER
    ir_map.frame(image, bar_left - 1, top - over_height - 1, bar_left + bar_width + 1, top + bar_height + 1, 0)
    text(image, bar_left + bar_width + 8, top - over_height // 2 - 8, ">100")
    for step in range(5):
        label_top = top + int((1 - step / 4) * (bar_height - 1))
        image[label_top, bar_left + bar_width:bar_left + bar_width + 5] = 0
        label_y = min(max(label_top - 7, top + 2), top + bar_height - 14)
        text(image, bar_left + bar_width + 8, label_y, f"{25 * step}")
    text(image, bar_left, top + bar_height + 6, "%")
    ir_map.write_png(path, image)


# A macro's blockage counts as usage, so its own layers read full over it. Gcells that a macro covers whole are
# left out of the figures outside macros.
def outside_macros(dump):
    columns, rows = dump["columns"], dump["rows"]
    free = numpy.ones(dump["split"].shape, bool)
    for _, _, box in dump["macros"]:
        inside_x = (columns[:-1] >= box[0] - 1e-6) & (columns[1:] <= box[2] + 1e-6)
        inside_y = (rows[:-1] >= box[1] - 1e-6) & (rows[1:] <= box[3] + 1e-6)
        free &= ~numpy.outer(inside_y, inside_x)
    return free


def summary(dump, ratio, metric):
    columns, rows = dump["columns"], dump["rows"]
    free = outside_macros(dump)

    def where(values, mask):
        masked = numpy.where(mask, values, -1.0)
        row, column = numpy.unravel_index(int(numpy.argmax(masked)), masked.shape)
        centre = ((columns[column] + columns[column + 1]) / 2, (rows[row] + rows[row + 1]) / 2)
        return masked[row, column], centre

    for index, (name, direction) in enumerate(dump["layers"]):
        capacity = dump["capacity"][index]
        used = numpy.where(capacity > 0, dump["usage"][index] / numpy.maximum(capacity, 1), 0.0)
        used[(capacity == 0) & (dump["usage"][index] > 0)] = numpy.inf
        worst, centre = where(used, numpy.ones(used.shape, bool))
        print(f"congestion_picture: {name} {direction.lower()} max {100 * worst:.1f}% at "
              f"({centre[0]:.1f}, {centre[1]:.1f}), mean {100 * used[free].mean():.1f}% outside macros, "
              f"{int((used[free] >= 1.0).sum())} gcells full outside macros, {int((used > 1.0).sum())} over 100%")
    worst, centre = where(ratio, numpy.ones(ratio.shape, bool))
    worst_free, centre_free = where(ratio, free)
    print(f"congestion_picture: {metric} max {100 * worst:.1f}% at ({centre[0]:.1f}, {centre[1]:.1f}), "
          f"outside macros {100 * worst_free:.1f}% at ({centre_free[0]:.1f}, {centre_free[1]:.1f}), "
          f"{int((ratio > 0.9).sum())} gcells over 90% and {int((ratio > 1.0).sum())} over 100% "
          f"of {ratio.size}")
    return worst, centre


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="text dump by congestion_dump.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=800, help="largest map width (pixels)")
    parser.add_argument("--height", type=int, default=640, help="largest map height (pixels)")
    parser.add_argument("--label", default="", help="run or level name at the start of the title")
    parser.add_argument("--metric", choices=("split", "layers"), default="split",
                        help="worst of the horizontal and vertical layers summed (as the GUI), or worst layer")
    args = parser.parse_args()
    if args.width < 50 or args.height < 20:
        fail("--width and --height must be at least 50 and 20 pixels")
    missing = set(args.label) - set(GLYPHS)
    if missing:
        fail(f"the label uses characters without a glyph: {''.join(sorted(missing))}")
    if not os.path.isdir(os.path.dirname(os.path.abspath(args.png))):
        fail(f"no folder for {args.png}")

    dump = read_dump(args.dump)
    ratio = dump["split"] if args.metric == "split" else dump["worst_layer"]
    worst, centre = summary(dump, ratio, args.metric)
    metric = "H/V" if args.metric == "split" else "layer"
    title = f"{args.label} routing congestion ({metric}), worst {100 * worst:.0f}% at ({centre[0]:.1f}, " \
            f"{centre[1]:.1f})"
    draw(args.png, title.strip(), dump, ratio, args.width, args.height)

    size = os.path.getsize(args.png)
    if size > LIMIT_BYTES:
        os.remove(args.png)
        fail(f"{args.png} takes {size} bytes, above {LIMIT_BYTES}: draw it smaller with --width and --height")
    print(f"congestion_picture: {args.png}, {size} bytes")


if __name__ == "__main__":
    main()
