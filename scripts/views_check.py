#!/usr/bin/env python3
# usage: scripts/views_check.py [--port-lef FILE] [--used-lef FILE] ... (see --help)
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

TOP_FLOW = "build/flow/mcr_top/results/asap7/mcr_top/base"
SUPPLY_USES = {"POWER", "GROUND"}


class Differences:
    def __init__(self):
        self.count = 0

    def compare(self, what, found):
        found = list(found)
        if found:
            self.count += len(found)
            print(f"FAIL {what}: {len(found)} difference{'' if len(found) == 1 else 's'}")
            for line in found[:20]:
                print(f"  {line}")
            if len(found) > 20:
                print(f"  and {len(found) - 20} more")
        else:
            print(f"pass {what}")


def read_lef(path):
    macros = {}
    macro = pin = shapes = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"pins": {}, "obstructions": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "PIN":
            pin = {"shapes": []}
            macro["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif key == "OBS":
            shapes = macro["obstructions"]
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            shapes.append((layer, key, tuple(round(float(word), 4) for word in words[1:] if word != "MASK")))
        elif key == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and len(words) == 2:
            macro = None
        elif key in ("PORT", "END"):
            continue
        elif pin is not None:
            pin[key] = " ".join(words[1:])
        else:
            macro[key] = " ".join(words[1:])
    return macros


def lef_macro(path, name):
    macros = read_lef(path)
    if name not in macros:
        raise SystemExit(f"views_check: {path} has no macro {name}")
    return macros[name]


def signal_bits(macro):
    return {name: pin.get("DIRECTION", "?").lower() for name, pin in macro["pins"].items()
            if pin.get("USE", "SIGNAL") not in SUPPLY_USES}


def lef_differences(one, other):
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
        if one.get(key) != other.get(key):
            yield f"{key}: {one.get(key)} against {other.get(key)}"
    for name in sorted(one["pins"].keys() - other["pins"].keys()):
        yield f"pin {name} only in the first"
    for name in sorted(other["pins"].keys() - one["pins"].keys()):
        yield f"pin {name} only in the second"
    for name in sorted(one["pins"].keys() & other["pins"].keys()):
        first, second = one["pins"][name], other["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if first.get(key) != second.get(key):
                yield f"pin {name} {key}: {first.get(key)} against {second.get(key)}"
        if sorted(first["shapes"]) != sorted(second["shapes"]):
            yield f"pin {name} shapes: {sorted(first['shapes'])[:2]} against {sorted(second['shapes'])[:2]}"
    if sorted(one["obstructions"]) != sorted(other["obstructions"]):
        yield f"obstructions: {len(one['obstructions'])} shapes against {len(other['obstructions'])}"


def netlist_module(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^module {re.escape(name)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise SystemExit(f"views_check: {path} has no module {name}")
    return match[1]


def module_ports(body):
    bits = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body,
                                                 re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                bits.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                bits[name] = direction
    return bits


def direction_differences(netlist_bits, lef_bits):
    for bit in sorted(netlist_bits.keys() | lef_bits.keys()):
        if netlist_bits.get(bit) != lef_bits.get(bit):
            yield f"{bit}: {netlist_bits.get(bit, 'absent')} in the netlist, {lef_bits.get(bit, 'absent')} in the LEF"


def split_top(text, separator):
    parts, depth, start = [], 0, 0
    escaped = False
    for index, char in enumerate(text):
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        elif not escaped and char in "({":
            depth += 1
        elif not escaped and char in ")}":
            depth -= 1
        elif not escaped and depth == 0 and char == separator:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def connection_width(expression):
    if not expression:
        return 0
    if expression.startswith("{"):
        return sum(connection_width(part) for part in split_top(expression[1:-1], ","))
    constant = re.fullmatch(r"(\d+)'[bhd]\w+", expression)
    return int(constant[1]) if constant else 1


def instance_connections(body, master):
    instances = {}
    for match in re.finditer(rf"^\s*{re.escape(master)}\s+(\S+)\s*\((.*?)\);\s*$", body, re.M | re.S):
        widths = {}
        for part in split_top(match[2], ","):
            pin = re.fullmatch(r"\.(\w+)\s*\((.*)\)", part, re.S)
            if not pin:
                raise SystemExit(f"views_check: instance {match[1]}: cannot read connection {part[:60]}")
            widths[pin[1]] = connection_width(pin[2].strip())
        instances[match[1]] = widths
    return instances


def pin_widths(bits):
    widths = {}
    for bit in bits:
        name = re.sub(r"\[\d+\]$", "", bit)
        widths[name] = widths.get(name, 0) + 1
    return widths


def def_placements(path, master):
    units, die, placements = None, None, {}
    statement = ""
    inside = False
    placed = rf"\s*-\s+(\S+)\s+{re.escape(master)}\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)"
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(int(word) for word in re.findall(r"-?\d+", line))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                match = re.match(placed, statement, re.S)
                if match:
                    placements[match[1]] = (int(match[2]), int(match[3]), match[4])
                statement = ""
    if units is None or die is None:
        raise SystemExit(f"views_check: {path} gives no units or die area")
    return units, die, placements


def gds_cell_summary(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return cell.bbox(), shapes, cell.child_instances()


def main():
    parser = argparse.ArgumentParser(prog="views_check.py")
    parser.add_argument("--port-lef", default="build/views/mcr_port/mcr_port.lef")
    parser.add_argument("--used-lef", default="build/flow/mcr_top/abstract/mcr_port.lef")
    parser.add_argument("--port-libs", default="build/views/mcr_port")
    parser.add_argument("--used-libs", default="build/flow/mcr_top/abstract")
    parser.add_argument("--port-netlist", default="build/views/mcr_port/mcr_port.v")
    parser.add_argument("--port-gds", default="build/views/mcr_port/mcr_port.gds")
    parser.add_argument("--top-netlist", default="build/views/mcr_top/mcr_top.v")
    parser.add_argument("--top-lef", default="build/views/mcr_top/mcr_top.lef")
    parser.add_argument("--top-gds", default="build/views/mcr_top/mcr_top.gds")
    parser.add_argument("--top-def", default=f"{TOP_FLOW}/6_final.def")
    args = parser.parse_args()
    for path in vars(args).values():
        if not Path(path).exists():
            raise SystemExit(f"views_check: missing input {path}")
    differences = Differences()

    # partition views against those the top was built on
    port = lef_macro(args.port_lef, "mcr_port")
    used = lef_macro(args.used_lef, "mcr_port")
    differences.compare(f"{args.port_lef} against {args.used_lef} ({len(port['pins'])} pins)",
                        lef_differences(port, used))
    for corner in ("slow", "typical", "fast"):
        name = f"mcr_port_{corner}.lib"
        one, other = Path(args.port_libs) / name, Path(args.used_libs) / name
        if not one.is_file() or not other.is_file():
            raise SystemExit(f"views_check: missing Liberty view {one} or {other}")
        same = one.read_bytes().split() == other.read_bytes().split()
        differences.compare(f"{one} against {other}", [] if same else ["the files differ"])

    # partition pins in its own netlist and in the top's instances
    lef_bits = signal_bits(port)
    port_bits = module_ports(netlist_module(args.port_netlist, "mcr_port"))
    differences.compare(f"{args.port_netlist} ports against the LEF pins ({len(lef_bits)} bits)",
                        direction_differences(port_bits, lef_bits))
    top_body = netlist_module(args.top_netlist, "mcr_top")
    instances = instance_connections(top_body, "mcr_port")
    wanted = pin_widths(lef_bits)
    if len(instances) != 8:
        differences.compare(f"{args.top_netlist} partition instances",
                            [f"{len(instances)} instances of mcr_port, not 8"])
    for name, widths in sorted(instances.items()):
        differences.compare(f"{args.top_netlist} {name} connections against the LEF pins",
                            [f"{pin}: {widths.get(pin, 0)} bits connected, {wanted.get(pin, 0)} in the LEF"
                             for pin in sorted(wanted.keys() | widths.keys()) if widths.get(pin) != wanted.get(pin)])

    # top pins
    top = lef_macro(args.top_lef, "mcr_top")
    top_lef_bits = signal_bits(top)
    top_bits = module_ports(top_body)
    differences.compare(f"{args.top_lef} pins against the netlist ports ({len(top_lef_bits)} bits)",
                        direction_differences(top_bits, top_lef_bits))

    # partition placements in the top's layout, LEF and GDS
    units, die, placements = def_placements(args.top_def, "mcr_port")
    width, height = (float(word) for word in port["SIZE"].split(" BY "))
    top_width, top_height = (float(word) for word in top["SIZE"].split(" BY "))
    outline = []
    if (round(top_width * units), round(top_height * units)) != (die[2] - die[0], die[3] - die[1]):
        outline.append(f"top LEF size {top['SIZE']} against the die area {die}")
    if sorted(placements) != sorted(instances):
        outline.append(f"placed partitions {sorted(placements)} against the netlist's {sorted(instances)}")
    for name, (x, y, orient) in sorted(placements.items()):
        turned = orient in ("E", "W", "FE", "FW")
        right = x / units + (height if turned else width)
        top_edge = y / units + (width if turned else height)
        if x < 0 or y < 0 or right > top_width + 1e-6 or top_edge > top_height + 1e-6:
            outline.append(f"{name} at ({x / units}, {y / units}) {orient} reaches outside the top LEF outline")
    differences.compare(f"{args.top_lef} outline against the partition placements in {args.top_def}", outline)

    port_layout = kdb.Layout()
    port_layout.read(args.port_gds)
    top_layout = kdb.Layout()
    top_layout.read(args.top_gds)
    cells = []
    port_cell = port_layout.cell("mcr_port")
    merged = top_layout.cell("mcr_port")
    if port_cell is None or merged is None:
        raise SystemExit(f"views_check: no cell mcr_port in {args.port_gds} or {args.top_gds}")
    box = port_cell.bbox()
    size = (round(width / port_layout.dbu), round(height / port_layout.dbu))
    if (box.left, box.bottom, box.right, box.top) != (0, 0, *size):
        cells.append(f"{args.port_gds} extent {box} against the LEF size {port['SIZE']}")
    if gds_cell_summary(port_layout, port_cell) != gds_cell_summary(top_layout, merged) \
            or port_layout.dbu != top_layout.dbu:
        cells.append(f"the partition cell in {args.top_gds} differs from {args.port_gds} in extent, shapes or children")
    differences.compare(f"{args.top_gds} partition cell against {args.port_gds}", cells)

    scale = units * top_layout.dbu
    codes = {"N": ("r0", 0, 0), "FN": ("m90", 1, 0), "S": ("r180", 1, 1), "FS": ("m0", 0, 1)}
    expected = []
    for name, (x, y, orient) in sorted(placements.items()):
        if orient not in codes:
            raise SystemExit(f"views_check: {name} has orientation {orient}, which this check does not read")
        code, shift_x, shift_y = codes[orient]
        expected.append(f"{code} {round(x / scale) + shift_x * size[0]},{round(y / scale) + shift_y * size[1]}")
    top_cell = top_layout.cell("mcr_top")
    if top_cell is None:
        raise SystemExit(f"views_check: no cell mcr_top in {args.top_gds}")
    found = [str(instance.trans) for instance in top_cell.each_inst() if instance.cell.name == "mcr_port"]
    differences.compare(f"{args.top_gds} partition placements against {args.top_def}",
                        [f"expected {placement}, not in the GDS" for placement in sorted(set(expected) - set(found))]
                        + [f"found {placement}, not in the layout" for placement in sorted(set(found) - set(expected))]
                        + ([] if len(found) == len(expected) else [f"{len(found)} placements, not {len(expected)}"]))

    for layout, path in ((port_layout, args.port_gds), (top_layout, args.top_gds)):
        sram = layout.cell("fakeregfile_128x64")
        if sram is not None and sram.bbox().empty():
            print(f"note: the SRAM cell in {path} is empty (a black box)")

    if differences.count:
        print(f"views_check: FAIL, {differences.count} difference{'' if differences.count == 1 else 's'}")
        return 1
    print("views_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
