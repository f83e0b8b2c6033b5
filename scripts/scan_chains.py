#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write a shift testbench for them."""

import argparse
import gzip
import json
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def net_key(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.order = []
        self.instances = {}    # name -> (master, {pin: [bit nets, msb first]})
        self.aliases = {}      # net -> net, from assign statements


def read_verilog(path):
    """Modules of a structural netlist or of a cell model file (headers only are needed there)."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    i = 0

    def statement_end(start):
        j = start
        while tokens[j] != ";":
            j += 1
        return j

    def expression(start):
        """Bit nets of a connection, msb first, and the index after it."""
        j = start
        if tokens[j] == "{":
            bits = []
            j += 1
            while tokens[j] != "}":
                if tokens[j] == ",":
                    j += 1
                    continue
                sub, j = expression(j)
                bits.extend(sub)
            return bits, j + 1
        if tokens[j] == ")":
            return [], j
        name = net_key(tokens[j])
        j += 1
        if j < len(tokens) and tokens[j] == "[":
            if tokens[j + 2] == ":":
                msb, lsb = int(tokens[j + 1]), int(tokens[j + 3])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{k}]" for k in range(msb, lsb + step, step)], j + 5
            name = f"{name}[{tokens[j + 1]}]"
            j += 3
        return [name], j

    while i < len(tokens):
        word = tokens[i]
        if word == "module":
            module = Module(net_key(tokens[i + 1]))
            modules[module.name] = module
            end = statement_end(i)
            direction, msb, lsb = None, None, None
            j = i + 2
            while j < end:
                word = tokens[j]
                if word in ("input", "output", "inout"):
                    direction, msb, lsb = word, None, None
                elif word == "[" and direction:
                    msb, lsb = int(tokens[j + 1]), int(tokens[j + 3])
                    j += 4
                elif direction and re.match(r"[A-Za-z_\\]", word) and word not in ("wire", "reg"):
                    module.ports[net_key(word)] = (direction, msb, lsb)
                    module.order.append(net_key(word))
                j += 1
            i = end + 1
        elif word == "endmodule":
            module = None
            i += 1
        elif module is None:
            i += 1
        elif word in ("input", "output", "inout"):
            end = statement_end(i)
            j = i + 1
            msb = lsb = None
            if tokens[j] in ("wire", "reg"):
                j += 1
            if tokens[j] == "[":
                msb, lsb = int(tokens[j + 1]), int(tokens[j + 3])
                j += 5
            for name in tokens[j:end]:
                if name != ",":
                    module.ports[net_key(name)] = (word, msb, lsb)
                    module.order.append(net_key(name))
            i = end + 1
        elif word in ("wire", "reg", "supply0", "supply1", "tri", "integer", "parameter", "localparam"):
            i = statement_end(i) + 1
        elif word == "assign":
            end = statement_end(i)
            left, j = expression(i + 1)
            right, _ = expression(j + 1)
            for target, source in zip(left, right):
                module.aliases[target] = source
            i = end + 1
        elif word in ("always", "initial", "function", "task", "specify", "primitive", "generate"):
            # behavioural model: skip to the end of the module
            while tokens[i] != "endmodule":
                i += 1
        elif re.match(r"[A-Za-z_\\]", word) and i + 2 < len(tokens) and tokens[i + 2] == "(":
            master, name = net_key(word), net_key(tokens[i + 1])
            pins = {}
            j = i + 3
            while tokens[j] != ")":
                if tokens[j] == ",":
                    j += 1
                    continue
                if tokens[j] != ".":
                    fail(f"{path}: positional connection on {name}")
                pin = tokens[j + 1]
                bits, j = expression(j + 3)
                pins[pin] = bits
                j += 1
            module.instances[name] = (master, pins)
            i = statement_end(j) + 1
        else:
            i += 1
    return modules


def liberty_cells(paths, wanted):
    """Output functions and flop or latch groups of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth, j = 1, match.end()
            while depth:
                c = text[j]
                depth += (c == "{") - (c == "}")
                j += 1
            body = text[match.end():j]
            cell = {"pins": {}, "state": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", block)
                cell["pins"][pin.group(1)] = (direction.group(1) if direction else None,
                                              function.group(1) if function else None)
            state = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if state:
                rule = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]+)\"", state.group(4))
                cell["state"] = (state.group(2), state.group(3), rule.group(2) if rule else None)
            cells[name] = cell
    return cells


def evaluate(expression, values):
    python = []
    previous_operand = False
    for token in re.findall(r"[A-Za-z_]\w*|[!*+()^&|']|\S", expression):
        operand = token == "(" or token == "!" or re.match(r"[A-Za-z_]", token)
        if operand and previous_operand:
            python.append(" and ")
        if re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise KeyError(token)
            python.append(str(bool(values[token])))
            previous_operand = True
        elif token == "!":
            python.append(" not ")
            previous_operand = False
        elif token in ("*", "&"):
            python.append(" and ")
            previous_operand = False
        elif token in ("+", "|"):
            python.append(" or ")
            previous_operand = False
        elif token == "^":
            python.append(" != ")
            previous_operand = False
        elif token == "(":
            python.append("(")
            previous_operand = False
        elif token == ")":
            python.append(")")
            previous_operand = True
        else:
            raise ValueError(f"cannot evaluate {expression!r}")
    return bool(eval("".join(python)))


def stage_polarity(cells, master, in_pin, out_pin):
    """True if the stage inverts from in_pin to out_pin, judged from the Liberty functions."""
    cell = cells.get(master)
    if cell is None:
        fail(f"no Liberty cell {master} for a stage of a chain")
    function = cell["pins"].get(out_pin, (None, None))[1]
    if function is None:
        fail(f"{master}/{out_pin} has no function")
    results = []
    for value in (0, 1):
        if cell["state"]:
            state, state_inverted, rule = cell["state"]
            outcomes = set()
            for other in (0, 1):
                names = {p: other for p in cell["pins"]}
                names[in_pin] = value
                if "SE" in names:
                    names["SE"] = 1
                try:
                    stored = evaluate(rule, names)
                except KeyError as error:
                    fail(f"{master}: next state depends on {error}")
                outcomes.add(evaluate(function, {state: stored, state_inverted: not stored}))
            if len(outcomes) != 1:
                fail(f"{master}: {out_pin} does not follow {in_pin} in shift")
            results.append(outcomes.pop())
        else:
            names = {p: 0 for p in cell["pins"]}
            names[in_pin] = value
            results.append(evaluate(function, names))
    if results[0] == results[1]:
        fail(f"{master}: {out_pin} does not follow {in_pin}")
    return results[0] == 1


class Design:
    def __init__(self, module, directions):
        self.module = module
        self.driver = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if directions.get(master, {}).get(pin) != "output":
                    continue
                for position, net in enumerate(bits):
                    self.driver[net] = (name, master, pin, position, len(bits))

    def resolve(self, net):
        seen = set()
        while net in self.module.aliases and net not in seen:
            seen.add(net)
            net = self.module.aliases[net]
        return net


def trace(design, designs, cells, port, chain_index):
    """Length, inversion and scan_in bit of the chain that ends at an output port bit."""
    net = design.resolve(port)
    length = 0
    inverted = False
    visited = set()
    while True:
        if net in visited:
            fail(f"{design.module.name}: chain {chain_index} loops at {net}")
        visited.add(net)
        match = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if match and "scan_in" in design.module.ports:
            return length, inverted, int(match.group(1))
        if net not in design.driver:
            fail(f"{design.module.name}: chain {chain_index} is broken at net {net} (no driver after {length} flops)")
        name, master, pin, position, width = design.driver[net]
        pins = design.module.instances[name][1]
        if master in designs:
            inner = designs[master]
            bit = width - 1 - position
            if pin != "scan_out":
                fail(f"{design.module.name}: chain {chain_index} enters {name} at {pin}")
            inner_length, inner_inverted, source = trace(inner, designs, cells, f"scan_out[{bit}]",
                                                         f"{chain_index}/{name}")
            length += inner_length
            inverted ^= inner_inverted
            bits = pins.get("scan_in")
            if not bits:
                fail(f"{name} has no scan_in connection")
            net = design.resolve(bits[len(bits) - 1 - source])
            continue
        if "SI" in pins:
            if not pins["SI"]:
                fail(f"{design.module.name}: chain {chain_index} is broken at {name} (SI open after {length} flops)")
            inverted ^= stage_polarity(cells, master, "SI", pin)
            length += 1
            net = design.resolve(pins["SI"][0])
        elif "A" in pins and len(pins) == 2:
            inverted ^= stage_polarity(cells, master, "A", pin)
            net = design.resolve(pins["A"][0])
        else:
            fail(f"{design.module.name}: chain {chain_index} passes through {name} ({master}), not a scan stage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="netlist of a hardened block instantiated by the top")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog cell models, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench, patterns and chain list")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    modules = {}
    for path in args.models:
        modules.update(read_verilog(path))
    designs = {}
    netlist_modules = read_verilog(args.netlist)
    if args.partition:
        partition_modules = read_verilog(args.partition)
        netlist_modules.update({k: v for k, v in partition_modules.items() if k not in netlist_modules or
                                netlist_modules[k].instances == {}})
    modules.update(netlist_modules)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")

    directions = {}
    for module in modules.values():
        directions[module.name] = {p: d for p, (d, _, _) in module.ports.items()}
        for port, (direction, msb, lsb) in module.ports.items():
            if msb is not None and min(msb, lsb) != 0:
                fail(f"{module.name}.{port}: bus does not start at bit 0")

    wanted = set()
    for module in netlist_modules.values():
        wanted.update(master for master, _ in module.instances.values())
    cells = liberty_cells(args.liberty, wanted)

    missing = sorted(wanted - set(modules))
    if missing:
        fail(f"no model for {', '.join(missing[:5])}")

    for name, module in netlist_modules.items():
        if module.instances:
            designs[name] = Design(module, directions)
    top = designs[args.top]
    if "scan_out" not in top.module.ports:
        fail(f"{args.top} has no scan_out port")
    _, msb, lsb = top.module.ports["scan_out"]
    count = abs(msb - lsb) + 1

    chains = []
    for index in range(count):
        length, inverted, source = trace(top, designs, cells, f"scan_out[{index}]", index)
        if source != index:
            fail(f"chain {index} starts at scan_in[{source}]")
        if length == 0:
            fail(f"chain {index} has no flops")
        chains.append({"index": index, "length": length, "inverted": inverted})

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(count)]

    with open(f"{args.out}/chains.json", "w") as handle:
        json.dump(chains, handle, indent=1)
    with open(f"{args.out}/patterns.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[i][cycle]) for i in reversed(range(count))) + "\n")

    ports = top.module.ports
    clocks = [p for p in ("clk", "axi_clk") if p in ports]
    held_high = [p for p in ("rst_n", "axi_rst_n", "test_mode", "scan_en") if p in ports]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in top.module.order:
        direction, msb, lsb = ports[port]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"{kind} {width}{port};")
    lines += ["", f"reg [{count - 1}:0] pattern [0:{cycles - 1}];",
              f"reg [31:0] length [0:{count - 1}];", f"reg inverted [0:{count - 1}];",
              "integer cycle;", "integer chain;", "integer errors;", "integer checked;", "reg expected;", ""]
    connections = ",\n".join(f"  .{port}({port})" for port in top.module.order)
    lines += [f"{args.top} dut (", connections, ");", ""]
    lines += ["// shift clocks, 10 ns and aligned"]
    for clock in clocks:
        lines.append(f"always #5 {clock} = ~{clock};")
    lines += ["", "initial begin", f"  $readmemb(\"{args.out}/patterns.mem\", pattern);"]
    for chain in chains:
        lines.append(f"  length[{chain['index']}] = {chain['length']};")
        lines.append(f"  inverted[{chain['index']}] = 1'b{int(chain['inverted'])};")
    for port in top.module.order:
        if ports[port][0] == "input":
            value = "~0" if port in held_high else "0"
            lines.append(f"  {port} = {value};")
    lines += ["  errors = 0;", "  checked = 0;",
              f"  for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "    @(negedge clk);",
              f"    for (chain = 0; chain < {count}; chain = chain + 1) begin",
              "      if (cycle >= length[chain]) begin",
              "        expected = pattern[cycle - length[chain]][chain] ^ inverted[chain];",
              "        checked = checked + 1;",
              "        if (scan_out[chain] !== expected) begin",
              "          if (errors < 20)",
              "            $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, "
              "scan_out[chain], expected);",
              "          errors = errors + 1;",
              "        end",
              "      end",
              "    end",
              "    scan_in = pattern[cycle];",
              "  end",
              "  if (errors == 0 && checked > 0)",
              "    $display(\"SCAN SHIFT PASS: %0d bits checked\", checked);",
              "  else",
              "    $display(\"SCAN SHIFT FAIL: %0d of %0d bits wrong\", errors, checked);",
              "  $finish;",
              "end", "", "endmodule"]
    with open(f"{args.out}/scan_shift_tb.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for chain in chains:
        print(f"chain {chain['index']:2d}: {chain['length']:5d} flops, "
              f"{'inverting' if chain['inverted'] else 'non-inverting'}")
    print(f"{count} chains, {cycles} shift cycles")


if __name__ == "__main__":
    main()
