"""Helpers of ir_map.sh."""
import re
import struct
import sys
import zlib

import numpy

NETS = ("VDD", "VSS")


def fail(message):
    print(f"ir_map.py: {message}", file=sys.stderr)
    sys.exit(2)


# activity

def header_tokens(handle):
    for line in handle:
        for token in line.split():
            yield token
            if token == "$enddefinitions":
                return


def read_names(path):
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            names[fields[0]] = (fields[1], fields[2] == "1")
    return names


def bit_indices(width, selection):
    if selection is None:
        return [None] if width == 1 else list(range(width - 1, -1, -1))
    match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", selection)
    if not match:
        fail(f"unparsed bit range {selection}")
    high = int(match[1])
    low = high if match[2] is None else int(match[2])
    step = -1 if high >= low else 1
    indices = list(range(high, low + step, step))
    if len(indices) != width:
        fail(f"bit range {selection} does not match width {width}")
    return indices


def rewrite_vcd(source, scope, names_path, output, missing_path):
    """Keep the bits under scope that have a pin in the names file, one single-bit variable each, named by the
    pin, so that read_vcd on a flattened netlist finds registers and partition pins by their RTL names."""
    names = read_names(names_path)
    target = scope.split(".")
    wanted = {}
    found = set()
    timescale = []
    code_count = 0

    def new_code():
        nonlocal code_count
        code, number = "", code_count
        code_count += 1
        while True:
            code += chr(33 + number % 94)
            number //= 94
            if number == 0:
                return code

    with open(source) as handle:
        tokens = header_tokens(handle)
        stack = []
        for token in tokens:
            if token == "$scope":
                next(tokens)
                stack.append(next(tokens))
                if next(tokens) != "$end":
                    fail(f"{source}: unparsed $scope")
            elif token == "$upscope":
                stack.pop()
                next(tokens)
            elif token == "$timescale":
                timescale = []
                for item in tokens:
                    if item == "$end":
                        break
                    timescale.append(item)
            elif token == "$var":
                fields = []
                for item in tokens:
                    if item == "$end":
                        break
                    fields.append(item)
                if len(fields) not in (4, 5):
                    fail(f"{source}: unparsed $var {' '.join(fields)}")
                kind, width, code, reference = fields[:4]
                if kind == "real" or stack[:len(target)] != target:
                    continue
                path = ".".join(stack[len(target):] + [reference])
                selection = fields[4] if len(fields) == 5 else None
                for position, index in enumerate(bit_indices(int(width), selection)):
                    key = path if index is None else f"{path}[{index}]"
                    if key in names and key not in found:
                        found.add(key)
                        pin, invert = names[key]
                        wanted.setdefault(code, []).append((position, int(width), new_code(), pin, invert))
            elif token in ("$date", "$version", "$comment"):
                for item in tokens:
                    if item == "$end":
                        break
            elif token == "$enddefinitions":
                break
            else:
                fail(f"{source}: unparsed header token {token}")
        if not timescale:
            fail(f"{source} has no $timescale")

        with open(output, "w") as out:
            out.write(f"$timescale {' '.join(timescale)} $end\n$scope module ir_map $end\n")
            for bits in wanted.values():
                for _, _, code, pin, _ in bits:
                    out.write(f"$var wire 1 {code} {pin} $end\n")
            out.write("$upscope $end\n$enddefinitions $end\n")

            last = {}
            changes = 0
            flip = {"0": "1", "1": "0"}
            for line in handle:
                line = line.strip()
                if not line:
                    continue
                head = line[0]
                if head == "#":
                    out.write(line + "\n")
                    continue
                if head in "bB" and len(line[1:].split()) == 2:
                    value, code = line[1:].split()
                elif head in "rR":
                    continue
                elif head in "01xzXZ":
                    value, code = head, line[1:]
                elif line.startswith("$"):
                    if line.split()[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                        fail(f"{source}: unparsed line after the header: {line}")
                    continue
                else:
                    fail(f"{source}: unparsed line after the header: {line}")
                bits = wanted.get(code)
                if bits is None:
                    continue
                width = bits[0][1]
                value = value.lower()
                if len(value) < width:
                    value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
                for position, _, new, _, invert in bits:
                    bit = value[position]
                    if bit == "z":
                        bit = "x"
                    if invert:
                        bit = flip.get(bit, bit)
                    if last.get(new) != bit:
                        last[new] = bit
                        out.write(f"{bit}{new}\n")
                        changes += 1

    with open(missing_path, "w") as handle:
        for key in sorted(set(names) - found):
            handle.write(f"{key} {names[key][0]}\n")
    print(f"ir_map.py: {len(found)} of {len(names)} names found under {scope}, {changes} changes kept")
    if not found:
        fail(f"no name of the netlist found under {scope} in {source}")


# maps

FONT = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (30, 1, 1, 14, 1, 1, 30), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), ".": (0, 0, 0, 0, 0, 12, 12), "-": (0, 0, 0, 14, 0, 0, 0),
    "_": (0, 0, 0, 0, 0, 0, 31), " ": (0, 0, 0, 0, 0, 0, 0), "(": (2, 4, 8, 8, 8, 4, 2),
    ")": (8, 4, 2, 2, 2, 4, 8), ",": (0, 0, 0, 0, 12, 4, 8), "D": (28, 18, 17, 17, 17, 18, 28),
    "S": (15, 16, 16, 14, 1, 1, 30), "V": (17, 17, 17, 17, 17, 10, 4), "c": (0, 0, 14, 16, 16, 17, 14),
    "d": (1, 1, 13, 19, 17, 17, 15), "m": (0, 0, 26, 21, 21, 17, 17), "o": (0, 0, 14, 17, 17, 17, 14),
    "p": (0, 0, 30, 17, 30, 16, 16), "r": (0, 0, 22, 25, 16, 16, 16), "s": (0, 0, 14, 16, 14, 1, 30),
    "t": (8, 8, 28, 8, 8, 9, 6), "w": (0, 0, 17, 17, 21, 21, 10),
}

# dark blue through green and yellow to red
RAMP = numpy.array([[48, 18, 59], [40, 120, 220], [30, 190, 160], [160, 220, 60], [250, 190, 40], [200, 30, 20]])


def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.minimum(fraction.astype(int), len(RAMP) - 2)
    weight = (fraction - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).astype(numpy.uint8)


def text(image, x, y, string, scale=2):
    for character in string:
        glyph = FONT.get(character)
        if glyph is None:
            fail(f"no glyph for '{character}'")
        for row, bits in enumerate(glyph):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = 0
        x += 6 * scale


def frame(image, left, top, right, bottom, shade, width=1):
    image[top:top + width, left:right] = shade
    image[bottom - width:bottom, left:right] = shade
    image[top:bottom, left:left + width] = shade
    image[top:bottom, right - width:right] = shade


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def read_keys(path):
    keys = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 2:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            keys.setdefault(fields[0], []).append(fields[1:])
    return keys


def read_voltages(path):
    instances, x, y, volts = [], [], [], []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                instances.append(fields[0])
                x.append(float(fields[3]))
                y.append(float(fields[4]))
                volts.append(float(fields[5]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if not volts:
        fail(f"{path} holds no node")
    return numpy.array(instances), numpy.array(x), numpy.array(y), numpy.array(volts)


def draw_map(path, title, die, macros, instances, x, y, drop_mv, scale_top_mv):
    die_x0, die_y0, die_x1, die_y1 = die
    pixels_per_um = min(2400 / (die_x1 - die_x0), 800 / (die_y1 - die_y0))
    bin_um = max(1.0, 2.0 / pixels_per_um)
    columns = int(numpy.ceil((die_x1 - die_x0) / bin_um))
    rows = int(numpy.ceil((die_y1 - die_y0) / bin_um))

    # worst drop in each bin, empty bins grey
    worst = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((x - die_x0) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((die_y1 - y) / bin_um).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (row, column), drop_mv)

    map_width = int(round((die_x1 - die_x0) * pixels_per_um))
    map_height = int(round((die_y1 - die_y0) * pixels_per_um))
    pixel_columns = numpy.minimum((numpy.arange(map_width) / pixels_per_um / bin_um).astype(int), columns - 1)
    pixel_rows = numpy.minimum((numpy.arange(map_height) / pixels_per_um / bin_um).astype(int), rows - 1)
    values = worst[numpy.ix_(pixel_rows, pixel_columns)]
    tile = colour(values / scale_top_mv)
    tile[values < 0] = 225

    margin, title_height, bar_width, label_width = 20, 40, 24, 130
    width = margin + map_width + 2 * margin + bar_width + label_width
    height = title_height + max(map_height, 240) + 2 * margin
    image = numpy.full((height, width, 3), 255, numpy.uint8)
    left, top = margin, title_height + margin
    image[top:top + map_height, left:left + map_width] = tile

    # a macro is one node of the grid, drawn over its whole outline
    for name, (macro_x0, macro_y0, macro_x1, macro_y1) in macros.items():
        box_left = left + int((macro_x0 - die_x0) * pixels_per_um)
        box_top = top + int((die_y1 - macro_y1) * pixels_per_um)
        box_right = left + int((macro_x1 - die_x0) * pixels_per_um)
        box_bottom = top + int((die_y1 - macro_y0) * pixels_per_um)
        own = drop_mv[instances == name]
        if own.size:
            image[box_top:box_bottom, box_left:box_right] = colour(numpy.array(own.max() / scale_top_mv))
        frame(image, box_left, box_top, box_right, box_bottom, 110)
    frame(image, left - 2, top - 2, left + map_width + 2, top + map_height + 2, 0, 2)
    text(image, margin, 12, title)

    # colour bar, zero at the bottom
    bar_left = left + map_width + 2 * margin
    bar_height = max(map_height, 240)
    fractions = numpy.linspace(1.0, 0.0, bar_height)
    image[top:top + bar_height, bar_left:bar_left + bar_width] = colour(fractions)[:, None, :]
    frame(image, bar_left - 1, top - 1, bar_left + bar_width + 1, top + bar_height + 1, 0)
    for step in range(5):
        value = scale_top_mv * step / 4
        label_top = top + int((1 - step / 4) * (bar_height - 1))
        image[label_top, bar_left + bar_width:bar_left + bar_width + 6] = 0
        text(image, bar_left + bar_width + 10, min(max(label_top - 7, top), top + bar_height - 14), f"{value:.1f}")
    text(image, bar_left, top + bar_height + 6, "mV")
    write_png(path, image)


def read_drops(path, net, supply):
    instances, x, y, volts = read_voltages(path)
    return instances, x, y, 1000 * (supply - volts if net == "VDD" else volts)


def report(folder, limit_mv, factor, partition_summary=None):
    layout = read_keys(f"{folder}/layout.txt")
    keys = read_keys(f"{folder}/summary.txt")
    try:
        die = [float(value) for value in layout["die"][0]]
        macros = {fields[0]: [float(value) for value in fields[2:6]] for fields in layout.get("macro", [])}
        masters = {fields[0]: fields[1] for fields in layout.get("macro", [])}
        supply = float(keys["supply_v"][0][0])
        level = keys["level"][0][0]
    except (KeyError, ValueError, IndexError):
        fail(f"{folder}: die, macro, supply_v or level missing")
    partitions = sorted(name for name, master in masters.items() if master == "mcr_port")
    if partitions and partition_summary is None:
        fail(f"{folder} holds partitions, and their own drop is needed for the stacked figure")

    worst = {}
    results = {}
    for net in NETS:
        results[net] = read_drops(f"{folder}/{net}.csv", net, supply)
        worst[net] = float(results[net][3].max())
    # one scale for both nets, so that the pictures compare
    scale_top_mv = max(max(worst.values()), 0.1)
    for net, (instances, x, y, drop_mv) in results.items():
        title = f"{level} {net} drop (mV), worst {worst[net]:.2f}"
        draw_map(f"{folder}/{net}.png", title, die, macros, instances, x, y, drop_mv, scale_top_mv)

    lines = [(f"worst_{net.lower()}_mv", f"{worst[net]:.2f}") for net in NETS]
    if partitions:
        stacked, stacked_normal, figures = stack(folder, partitions, partition_summary, results, supply)
        lines += figures
        figure_mv = max(stacked.values())
        lines += [("scale", f"{factor:g}"), ("scaled_normal_mv", f"{factor * max(stacked_normal.values()):.2f}")]
    else:
        figure_mv = max(worst.values())
        lines += [("scale", f"{factor:g}")]
    scaled_mv = factor * figure_mv
    verdict = "PASS" if scaled_mv <= limit_mv else "FAIL"
    lines += [("scaled_mv", f"{scaled_mv:.2f}"), ("limit_mv", f"{limit_mv:g}"), ("result", verdict)]
    with open(f"{folder}/summary.txt", "a") as handle:
        for key, value in lines:
            handle.write(f"{key} {value}\n")
    return verdict == "PASS"


def stack(folder, partitions, partition_summary, results, supply):
    """Stacks the partition's own worst drop on the top's drop at the partitions' pins, the latter from the
    analysis with ideal M6, and keeps the figure of the normal analysis beside it."""
    own = read_keys(partition_summary)
    if "result" not in own:
        fail(f"the partition's run of {partition_summary} did not finish")
    stacked, stacked_normal, lines = {}, {}, []
    for net in NETS:
        try:
            own_mv = float(own[f"worst_{net.lower()}_mv"][0][0])
        except (KeyError, ValueError):
            fail(f"{partition_summary} has no worst_{net.lower()}_mv")
        instances, _, _, drop_mv = results[net]
        ideal_instances, _, _, ideal_mv = read_drops(f"{folder}/{net}.ideal_m6.csv", net, supply)

        at_pins = numpy.isin(instances, partitions)
        ideal_at_pins = numpy.isin(ideal_instances, partitions)
        for name in partitions:
            if not (instances == name).any() or not (ideal_instances == name).any():
                fail(f"{folder}: {name} has no {net} node in one of the two analyses")
        if at_pins.all():
            fail(f"{folder}/{net}.csv holds no node of the top's own cells")
        top_cells = int(numpy.flatnonzero(~at_pins)[numpy.argmax(drop_mv[~at_pins])])
        normal = int(numpy.flatnonzero(at_pins)[numpy.argmax(drop_mv[at_pins])])
        ideal = int(numpy.flatnonzero(ideal_at_pins)[numpy.argmax(ideal_mv[ideal_at_pins])])

        # a second solution that is not lower means the new M6 resistance never reached psm
        if ideal_mv[ideal] >= drop_mv[normal]:
            fail(f"{net}: the drop at the partitions' pins with ideal M6, {ideal_mv[ideal]:.2f} mV, is not below "
                 f"the normal {drop_mv[normal]:.2f} mV")

        stacked_normal[net] = max(drop_mv[top_cells], drop_mv[normal] + own_mv)
        stacked[net] = max(drop_mv[top_cells], ideal_mv[ideal] + own_mv)
        name = net.lower()
        lines += [
            (f"top_cells_{name}_mv", f"{drop_mv[top_cells]:.2f} {instances[top_cells]}"),
            (f"partition_pins_{name}_mv", f"{drop_mv[normal]:.2f} {instances[normal]}"),
            (f"partition_pins_ideal_m6_{name}_mv", f"{ideal_mv[ideal]:.2f} {ideal_instances[ideal]}"),
            (f"partition_own_{name}_mv", f"{own_mv:.2f}"),
            (f"stacked_normal_{name}_mv", f"{stacked_normal[net]:.2f}"),
            (f"stacked_{name}_mv", f"{stacked[net]:.2f}"),
        ]
    return stacked, stacked_normal, lines


def main():
    usage = "usage: ir_map.py vcd SOURCE SCOPE NAMES OUTPUT MISSING | report FOLDER LIMIT_MV FACTOR [PARTITION_SUMMARY]"
    if len(sys.argv) < 2:
        fail(usage)
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "vcd" and len(arguments) == 5:
        rewrite_vcd(*arguments)
    elif command == "report" and len(arguments) in (3, 4):
        passed = report(arguments[0], float(arguments[1]), float(arguments[2]), *arguments[3:])
        sys.exit(0 if passed else 1)
    else:
        fail(usage)


if __name__ == "__main__":
    main()
