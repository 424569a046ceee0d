#!/usr/bin/env python3
# Scan chains of one level, traced on its final netlist, checked and written for the hand-off.
# Run as: scripts/scan_chains.py erft_tile TILE.v --out DIR
#     or: scripts/scan_chains.py erft_dfe TOP.v --tile TILE.v --out DIR
import argparse
import glob
import gzip
import json
import os
import re
import sys

CHAIN_LIMIT = 400
BALANCE_LIMIT = 10.0
GROUPS = 4
TILE_INSTANCE = "g_tile[{}].u_tile"
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "erft_pkg.sv")


def package_constant(name):
    with open(PACKAGE) as handle:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, handle.read())
    if match is None:
        sys.exit(f"FAIL: no {name} in {PACKAGE}")
    return int(match.group(1))


# Chain counts as the RTL declares them
TOP_CHAINS = package_constant("TOP_CHAINS")
TILE_CHAINS = package_constant("TILE_CHAINS")
TILES = package_constant("TILES")

# Stage flops of erft_sync and erft_reset_sync, named like
# u_tdr.u_done_sync.stages[0]$_DFF_PN0_ once flattened
# Spare flops of flow/common/spares.tcl, kept off the chains for a later
# metal-only change
SPARE_FLOP = re.compile(r"^spare_\d+_\d+_\d+$")
SYNC_STAGE = re.compile(r"^(?P<sync>(?:.*[./])?\w*sync)\.stages\[(?P<stage>\d+)\]")


def group_of_tile(tile):
    return tile * GROUPS // TILES


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)


# Liberty: pin directions and functions, and the kind of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        depth = 0
        cell = None
        pin = None
        for line in text.splitlines():
            stripped = line.strip()
            if depth == 1:
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match:
                    cell = {"pins": {}, "flop": False, "latch": False, "asynchronous": False}
                    cells[match.group(1)] = cell
            elif depth == 2 and cell is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match:
                    pin = {"direction": None, "function": None, "bus": match.group(1) == "bus"}
                    cell["pins"][match.group(2)] = pin
                elif re.match(r"ff\s*\(", stripped):
                    cell["flop"] = True
                    pin = None
                elif re.match(r"latch\s*\(", stripped) or stripped.startswith("statetable"):
                    cell["latch"] = True
                    pin = None
            elif depth == 3 and cell is not None:
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        pin["function"] = match.group(1).replace(" ", "")
                if cell["flop"] and re.match(r"(clear|preset)\s*:", stripped):
                    cell["asynchronous"] = True
            depth += line.count("{") - line.count("}")
            if depth <= 2:
                pin = None
    return cells


def cell_kind(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    if cell["flop"]:
        return "scan" if {"SI", "SE"} <= set(inputs) else "flop"
    if len(inputs) == 1 and len(outputs) == 1 and not cell["latch"]:
        function = pins[outputs[0]]["function"] or ""
        source = inputs[0]
        if function in (source, f"({source})"):
            return "buffer"
        if function in (f"!{source}", f"(!{source})", f"!({source})"):
            return "inverter"
    return "logic"


# Gate-level Verilog as written by OpenROAD
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.S | re.X)


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> direction
        self.ranges = {}       # name -> (msb, lsb) for buses
        self.instances = []    # (cell, name, [(pin, bits)])
        self.assigns = []      # (left bit, right bit)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(kind), match.start()))
    return tokens


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text)
    modules = {}
    errors = []
    position = 0

    def line_of(offset):
        return text.count("\n", 0, offset) + 1

    def statement_end(start):
        end = start
        while end < len(tokens) and tokens[end][1] != ";":
            end += 1
        return end

    module = None
    while position < len(tokens):
        kind, value, offset = tokens[position]
        end = statement_end(position)
        statement = tokens[position:end]
        try:
            if value == "endmodule":
                if module is None:
                    raise ParseError("endmodule outside a module")
                modules[module.name] = module
                module = None
                position += 1
                continue
            if end >= len(tokens):
                raise ParseError("statement without ';'")
            if value == "module":
                if module is not None:
                    raise ParseError("module inside a module")
                module = Module(clean(statement[1][1]))
            elif module is None:
                raise ParseError(f"'{value}' outside a module")
            elif value in ("input", "output", "inout", "wire"):
                parse_declaration(module, statement)
            elif value == "assign":
                parse_assign(module, statement)
            elif kind in ("name", "escaped"):
                parse_instance(module, statement)
            else:
                raise ParseError(f"unexpected '{value}'")
        except ParseError as error:
            errors.append(f"{path}:{line_of(offset)}: {error}")
        position = end + 1
    if module is not None:
        errors.append(f"{path}: module {module.name} has no endmodule")
    return modules, errors


def parse_declaration(module, statement):
    direction = statement[0][1]
    index = 1
    bus = None
    if index < len(statement) and statement[index][1] == "[":
        if len(statement) < index + 5 or statement[index + 2][1] != ":" or statement[index + 4][1] != "]":
            raise ParseError("unreadable range")
        bus = (int(statement[index + 1][1]), int(statement[index + 3][1]))
        index += 5
    names = [item for item in statement[index:] if item[1] != ","]
    if not names or any(item[0] not in ("name", "escaped") for item in names):
        raise ParseError(f"unreadable {direction} declaration")
    for item in names:
        name = item[1]
        if bus is not None:
            module.ranges[name] = bus
        if direction != "wire":
            module.ports[name] = direction


def expression_bits(module, tokens):
    """Bits of a connection, most significant first; constants as '1'b0'/'1'b1'."""
    if not tokens:
        return []
    if tokens[0][1] == "{":
        if tokens[-1][1] != "}":
            raise ParseError("unclosed concatenation")
        bits = []
        depth = 0
        start = 1
        for index in range(1, len(tokens) - 1):
            value = tokens[index][1]
            if value == "{":
                depth += 1
            elif value == "}":
                depth -= 1
            elif value == "," and depth == 0:
                bits += expression_bits(module, tokens[start:index])
                start = index + 1
        bits += expression_bits(module, tokens[start:-1])
        return bits
    kind, value, _ = tokens[0]
    if kind == "number":
        match = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", value)
        if not match:
            raise ParseError(f"constant {value} is not binary")
        digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
        return [f"1'b{digit.lower()}" for digit in digits[-int(match.group(1)):]]
    if kind not in ("name", "escaped"):
        raise ParseError(f"unexpected '{value}' in a connection")
    name = tokens[0][1]
    if len(tokens) == 1:
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]
    if len(tokens) == 4 and tokens[1][1] == "[" and tokens[3][1] == "]":
        return [f"{name}[{int(tokens[2][1])}]"]
    if len(tokens) == 6 and tokens[1][1] == "[" and tokens[3][1] == ":" and tokens[5][1] == "]":
        msb, lsb = int(tokens[2][1]), int(tokens[4][1])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    raise ParseError("unreadable connection " + " ".join(item[1] for item in tokens))


def parse_assign(module, statement):
    equal = [index for index, item in enumerate(statement) if item[1] == "="]
    if len(equal) != 1:
        raise ParseError("unreadable assign")
    left = expression_bits(module, statement[1:equal[0]])
    right = expression_bits(module, statement[equal[0] + 1:])
    if len(left) != len(right) or not left:
        raise ParseError("assign of unequal widths")
    module.assigns += list(zip(left, right))


def parse_instance(module, statement):
    if len(statement) < 4 or statement[1][0] not in ("name", "escaped") or statement[2][1] != "(" or statement[-1][1] != ")":
        raise ParseError("unreadable instance")
    cell = statement[0][1]
    name = statement[1][1]
    body = statement[3:-1]
    connections = []
    index = 0
    while index < len(body):
        if body[index][1] == ",":
            index += 1
            continue
        if body[index][1] != "." or index + 2 >= len(body) or body[index + 2][1] != "(":
            raise ParseError(f"instance {name}: only named connections are read")
        pin = body[index + 1][1]
        depth = 0
        close = index + 2
        while close < len(body):
            if body[close][1] == "(":
                depth += 1
            elif body[close][1] == ")":
                depth -= 1
                if depth == 0:
                    break
            close += 1
        if close >= len(body):
            raise ParseError(f"instance {name}: unclosed pin {pin}")
        connections.append((pin, expression_bits(module, body[index + 3:close])))
        index = close + 1
    module.instances.append((cell, name, connections))


def clean(name):
    """Instance or net name without the Verilog escape."""
    return name[1:] if name.startswith("\\") else name


# Connectivity of one flat module
class Design:
    def __init__(self, module, cells, macros, failures):
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)

        self.kind = []          # per instance
        self.asynchronous = []
        self.cell = []
        self.names = []
        self.inputs = []        # per instance: {pin bit: net}
        self.outputs = []
        self.loads = {}         # net -> [(instance, pin bit)]
        self.driver = {}        # net -> (instance, pin bit) or ("port", bit)
        unknown = set()
        for index, (cell, name, connections) in enumerate(module.instances):
            pins_in = {}
            pins_out = {}
            if cell in cells:
                library = cells[cell]
                kind = cell_kind(library)
                directions = {}
                for pin, bits in connections:
                    entry = library["pins"].get(pin)
                    if entry is None:
                        failures.add(f"instance {clean(name)}: cell {cell} has no pin {pin}")
                        continue
                    if len(bits) == 1 and not entry["bus"]:
                        directions[pin] = [(pin, bits[0], entry["direction"])]
                    else:
                        width = len(bits)
                        directions[pin] = [(f"{pin}[{width - 1 - position}]", bit, entry["direction"])
                                           for position, bit in enumerate(bits)]
            elif cell in macros:
                kind = "macro"
                submodule = macros[cell]
                directions = {}
                for pin, bits in connections:
                    if pin not in submodule.ports:
                        failures.add(f"instance {clean(name)}: module {cell} has no port {pin}")
                        continue
                    direction = submodule.ports[pin]
                    if pin in submodule.ranges:
                        msb, lsb = submodule.ranges[pin]
                        step = -1 if msb >= lsb else 1
                        pin_bits = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
                        if len(pin_bits) != len(bits):
                            failures.add(f"instance {clean(name)}: {len(bits)} bits on {pin}, module has {len(pin_bits)}")
                            continue
                    else:
                        pin_bits = [pin]
                    directions[pin] = [(pin_bit, bit, direction) for pin_bit, bit in zip(pin_bits, bits)]
            else:
                # Fill, tap and decap cells have no Liberty view and nothing connected
                kind = "physical" if not connections else "unknown"
                if connections:
                    unknown.add(cell)
                directions = {}
            for entries in directions.values():
                for pin_bit, bit, direction in entries:
                    if bit == "":
                        continue
                    net = self.find(bit)
                    if direction == "output":
                        pins_out[pin_bit] = net
                        if net in self.driver:
                            failures.add(f"net {clean(net)} has two drivers")
                        self.driver[net] = (index, pin_bit)
                    elif direction == "input":
                        pins_in[pin_bit] = net
                        self.loads.setdefault(net, []).append((index, pin_bit))
                    else:
                        failures.add(f"instance {clean(name)}: pin {pin_bit} is {direction}")
            self.kind.append(kind)
            self.asynchronous.append(cell in cells and cells[cell]["asynchronous"])
            self.cell.append(cell)
            self.names.append(clean(name))
            self.inputs.append(pins_in)
            self.outputs.append(pins_out)
        for cell in sorted(unknown):
            failures.add(f"cell {cell} is in neither the Liberty files nor a netlist")

        # Ports as nets
        self.port_nets = {}
        self.net_ports = {}
        for port, direction in module.ports.items():
            if port in module.ranges:
                msb, lsb = module.ranges[port]
                step = -1 if msb >= lsb else 1
                bits = [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits = [port]
            for bit in bits:
                net = self.find(bit)
                self.port_nets[bit] = (net, direction)
                self.net_ports.setdefault(net, []).append(bit)
                if direction == "input":
                    self.driver.setdefault(net, ("port", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent.get(net, net), root
        return root

    def union(self, left, right):
        # A constant stays the root, so a tied net reads as the constant
        left_root, right_root = self.find(left), self.find(right)
        if left_root == right_root:
            return
        if left_root.startswith("1'b"):
            left_root, right_root = right_root, left_root
        self.parent[left_root] = right_root

    def single_output(self, instance):
        return next(iter(self.outputs[instance].values()), None)

    def test_clocks(self, net, clock_ports, memo):
        """Clock ports in the fan-in of a clock net, through buffers, gates and muxes back to the flops."""
        stack = [net]
        pending = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            sources = []
            if driver is not None and driver[0] != "port" and self.kind[driver[0]] in ("buffer", "inverter", "logic"):
                sources = list(self.inputs[driver[0]].values())
            if current not in pending:
                pending.add(current)
                stack += [source for source in sources if source not in memo and source not in pending]
                continue
            found = set()
            if driver is not None and driver[0] == "port" and driver[1] in clock_ports:
                found.add(driver[1])
            for source in sources:
                found |= memo.get(source, set())
            memo[current] = found
            stack.pop()
        return memo[net]


def follow(design, net, parity, endpoints):
    """Scan endpoints reached from a net through buffers and inverters: [(kind, item, pin, parity, cells)]."""
    found = []
    seen = set()
    stack = [(net, parity, 0)]
    while stack:
        current, inversions, cells = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in design.net_ports.get(current, []):
            if port in endpoints.get("ports", ()):
                found.append(("port", port, None, inversions, cells))
        for instance, pin in design.loads.get(current, []):
            kind = design.kind[instance]
            if kind == "scan" and pin == "SI":
                found.append(("flop", instance, pin, inversions, cells))
            elif kind == "macro" and (instance, pin) in endpoints.get("macro_pins", ()):
                found.append(("macro", instance, pin, inversions, cells))
            elif kind in ("buffer", "inverter"):
                output = design.single_output(instance)
                if output is not None:
                    stack.append((output, inversions + (kind == "inverter"), cells + 1))
    return found


def describe(design, endpoint):
    kind, item, pin = endpoint[:3]
    if kind == "port":
        return f"port {item}"
    return f"{design.names[item]}/{pin}"


def trace_chain(design, label, start_net, out_port, endpoints, owner, failures):
    """Flops of one chain from its input net to out_port, with the inversion parity at each SI."""
    flops = []
    parities = []
    net = start_net
    parity = 0
    link_cells = 0
    while True:
        found = follow(design, net, parity, endpoints)
        if not found:
            after = design.names[flops[-1]] if flops else "its scan input"
            failures.add(f"{label}: broken after {after}, no scan input or {out_port} reached")
            return None
        if len(found) > 1:
            after = design.names[flops[-1]] if flops else "its scan input"
            failures.add(f"{label}: forks after {after} to " + ", ".join(describe(design, item) for item in found[:4]))
            return None
        kind, item, pin, parity, cells = found[0]
        link_cells += cells
        if kind == "port":
            if item != out_port:
                failures.add(f"{label}: ends on {item}, not {out_port}")
                return None
            return {"flops": flops, "si_parity": parities, "out_parity": parity % 2, "link_cells": link_cells}
        if kind == "macro":
            failures.add(f"{label}: crosses into {design.names[item]} at {pin}")
            return None
        if item in owner:
            if owner[item] == label:
                failures.add(f"{label}: loops back to {design.names[item]}")
            else:
                failures.add(f"{design.names[item]} is on {owner[item]} and {label}")
            return None
        owner[item] = label
        flops.append(item)
        parities.append(parity % 2)
        net = design.outputs[item].get("QN")
        if net is None:
            failures.add(f"{label}: {design.names[item]} has no QN net")
            return None
        parity += 1


def check_off_chain(design, owner, failures):
    """Scan flops left off every chain, and which non-scan flops the level holds."""
    asynchronous = []
    synchronizers = []
    spares = []
    missing = []
    for instance, kind in enumerate(design.kind):
        name = design.names[instance]
        if kind == "scan" and instance not in owner:
            missing.append(name)
        elif kind == "flop":
            if design.asynchronous[instance]:
                asynchronous.append(name)
            elif SYNC_STAGE.match(name):
                synchronizers.append(name)
            elif SPARE_FLOP.match(name):
                spares.append(name)
            else:
                failures.add(f"{name} ({design.cell[instance]}) is neither a scan flop, an asynchronous flop nor a synchronizer stage")
    if missing:
        failures.add(f"{len(missing)} scan flops on no chain, first {', '.join(missing[:5])}")
    return asynchronous, synchronizers, spares


def check_synchronizers(design, chains, failures):
    """A first stage may only be followed on its chain by its own second stage."""
    for chain in chains:
        names = [design.names[item] for item in chain["instances"]]
        for position, name in enumerate(names):
            match = SYNC_STAGE.match(name)
            if not match or match.group("stage") != "0":
                continue
            if position + 1 == len(names):
                failures.add(f"{chain['label']} ends on synchronizer first stage {name}")
                continue
            following = SYNC_STAGE.match(names[position + 1])
            if not following or following.group("sync") != match.group("sync") or following.group("stage") != "1":
                failures.add(f"{chain['label']}: synchronizer first stage {name} feeds {names[position + 1]}")


def trace_level(design, level, failures):
    """Every chain of one level, by its own scan ports."""
    count = TILE_CHAINS if level == "erft_tile" else TOP_CHAINS
    total = TILE_CHAINS if level == "erft_tile" else TOP_CHAINS + TILE_CHAINS * TILES
    for direction, prefix in (("input", "scan_in"), ("output", "scan_out")):
        for index in range(total):
            bit = f"{prefix}[{index}]"
            if design.port_nets.get(bit, (None, None))[1] != direction:
                failures.add(f"{level}: port {bit} missing")
    owner = {}
    chains = []
    clock_ports = {"clk"} if level == "erft_tile" else {f"test_clk[{group}]" for group in range(GROUPS)}
    memo = {}
    macro_pins = set()
    tiles = {}
    if level == "erft_dfe":
        for instance, kind in enumerate(design.kind):
            if kind == "macro" and design.cell[instance] == "erft_tile":
                match = re.match(r"g_tile\[(\d+)\]\.u_tile$", design.names[instance])
                if match:
                    tiles[int(match.group(1))] = instance
                for pin in design.inputs[instance]:
                    if pin.startswith("scan_in["):
                        macro_pins.add((instance, pin))
        if sorted(tiles) != list(range(TILES)):
            failures.add(f"erft_dfe: tile instances {sorted(tiles)}, expected 0 to {TILES - 1}")
    scan_out_ports = {f"scan_out[{index}]" for index in range(total)}
    endpoints = {"ports": scan_out_ports, "macro_pins": macro_pins}
    for index in range(count):
        label = f"{level} chain {index}"
        in_port = f"scan_in[{index}]"
        out_port = f"scan_out[{index}]"
        if in_port not in design.port_nets:
            continue
        result = trace_chain(design, label, design.port_nets[in_port][0], out_port, endpoints, owner, failures)
        if result is None:
            continue
        if not result["flops"]:
            failures.add(f"{label}: no flops between {in_port} and {out_port}")
            continue
        wanted = {"clk"} if level == "erft_tile" else {"test_clk[0]"}
        for item in result["flops"]:
            clocks = design.test_clocks(design.inputs[item].get("CLK", ""), clock_ports, memo)
            if clocks != wanted:
                failures.add(f"{label}: {design.names[item]} clocked from {sorted(clocks) or 'no test clock'}, "
                             f"expected {sorted(wanted)}")
        chains.append({
            "label": label,
            "chain": index,
            "scan_in": in_port,
            "scan_out": out_port,
            "instances": result["flops"],
            "si_parity": result["si_parity"],
            "out_parity": result["out_parity"],
            "link_cells": result["link_cells"],
        })

    # Tile links at the top, port to tile pin and back through buffers and inverters only
    links = []
    if level == "erft_dfe":
        for tile, instance in sorted(tiles.items()):
            group = group_of_tile(tile)
            clocks = design.test_clocks(design.inputs[instance].get("clk", ""), clock_ports, memo)
            if clocks != {f"test_clk[{group}]"}:
                failures.add(f"tile {tile}: clk from {sorted(clocks) or 'no test clock'}, expected test_clk[{group}]")
            for chain in range(TILE_CHAINS):
                index = TOP_CHAINS + TILE_CHAINS * tile + chain
                label = f"erft_dfe chain {index}"
                in_port = f"scan_in[{index}]"
                out_port = f"scan_out[{index}]"
                tile_pin = f"scan_in[{chain}]"
                if in_port not in design.port_nets or out_port not in design.port_nets:
                    continue
                found = follow(design, design.port_nets[in_port][0], 0, endpoints)
                if [item[:3] for item in found] != [("macro", instance, tile_pin)]:
                    reached = ", ".join(describe(design, item) for item in found[:4]) or "nothing"
                    failures.add(f"{label}: {in_port} reaches {reached}, not tile {tile} {tile_pin}")
                    continue
                in_parity = found[0][3] % 2
                tile_out = design.outputs[instance].get(f"scan_out[{chain}]")
                found = follow(design, tile_out, 0, endpoints) if tile_out else []
                if [item[:2] for item in found] != [("port", out_port)]:
                    reached = ", ".join(describe(design, item) for item in found[:4]) or "nothing"
                    failures.add(f"{label}: tile {tile} scan_out[{chain}] reaches {reached}, not {out_port}")
                    continue
                links.append({"chain": index, "tile": tile, "tile_chain": chain, "instance": TILE_INSTANCE.format(tile),
                              "group": group, "clock": f"test_clk[{group}]",
                              "in_parity": in_parity, "out_parity": found[0][3] % 2})

    print(f"{level}: {len(chains)} chains traced, {sum(chain['link_cells'] for chain in chains)} buffers and inverters on their links")
    asynchronous, synchronizers, spares = check_off_chain(design, owner, failures)
    check_synchronizers(design, chains, failures)
    return chains, links, asynchronous, synchronizers, spares


def figures(lengths):
    if not lengths:
        return {"chains": 0}
    shortest, longest = min(lengths), max(lengths)
    return {"chains": len(lengths), "min": shortest, "max": longest,
            "mean": round(sum(lengths) / len(lengths), 2),
            "imbalance_percent": round(100.0 * (longest - shortest) / longest, 2)}


def check_lengths(label, lengths, failures):
    for name, length in lengths:
        if length > CHAIN_LIMIT:
            failures.add(f"{name}: {length} flops, limit {CHAIN_LIMIT}")
    summary = figures([length for _, length in lengths])
    if summary["chains"] and summary["imbalance_percent"] > BALANCE_LIMIT:
        failures.add(f"{label}: chains from {summary['min']} to {summary['max']} flops, "
                     f"{summary['imbalance_percent']}% apart, limit {BALANCE_LIMIT:.0f}%")
    print(f"{label}: {summary['chains']} chains, length min {summary.get('min')} max {summary.get('max')} "
          f"mean {summary.get('mean')}, imbalance {summary.get('imbalance_percent')}%")
    return summary


def chain_record(design, chain, **fields):
    record = {"chain": chain["chain"]}
    record.update(fields)
    record.update({
        "length": len(chain["instances"]),
        "flops": [design.names[item] for item in chain["instances"]],
        "si_parity": chain["si_parity"],
        "out_parity": chain["out_parity"],
        "link_cells": chain["link_cells"],
    })
    return record


def load_design(path, cells, macros, failures):
    modules, errors = read_verilog(path)
    for error in errors:
        failures.add(f"unparsed: {error}")
    if len(modules) != 1:
        failures.add(f"{path}: {len(modules)} modules, expected one")
        return None, modules
    module = next(iter(modules.values()))
    return Design(module, cells, macros, failures), modules


def default_liberty():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*_TT_*.lib*")))
    paths += sorted(glob.glob(os.path.join(platform, "fakeram_*.lib")))
    return [path for path in paths if "_SRAM_" not in path]


def main():
    parser = argparse.ArgumentParser(description="Trace and check the scan chains of one level")
    parser.add_argument("level", choices=["erft_tile", "erft_dfe"])
    parser.add_argument("netlist")
    parser.add_argument("--tile", help="the tile's netlist, needed for erft_dfe")
    parser.add_argument("--out", required=True, help="folder for the chain files")
    parser.add_argument("--liberty", nargs="*", help="Liberty files for the cells (default: ASAP7 TT and the SRAMs)")
    arguments = parser.parse_args()

    failures = Failures()
    liberty = arguments.liberty or default_liberty()
    if not liberty:
        print("FAIL: no Liberty files")
        return 1
    cells = read_liberty(liberty)
    os.makedirs(arguments.out, exist_ok=True)

    tile_path = arguments.netlist if arguments.level == "erft_tile" else arguments.tile
    if tile_path is None:
        print("FAIL: erft_dfe needs --tile with the tile's netlist")
        return 1
    for path in {tile_path, arguments.netlist}:
        if not os.path.isfile(path):
            print(f"FAIL: no netlist {path}")
            return 1

    # Tile
    tile, tile_modules = load_design(tile_path, cells, {}, failures)
    tile_chains = []
    if tile is not None:
        tile_chains, _, asynchronous, synchronizers, spares = trace_level(tile, "erft_tile", failures)
        if len(tile_chains) == TILE_CHAINS:
            records = [chain_record(tile, chain, level="erft_tile", scan_in=chain["scan_in"], scan_out=chain["scan_out"],
                                    clock="clk", group=None) for chain in tile_chains]
            summary = check_lengths("erft_tile", [(chain["label"], len(chain["instances"])) for chain in tile_chains], failures)
            with open(os.path.join(arguments.out, "erft_tile_chains.json"), "w") as handle:
                json.dump({"level": "erft_tile", "netlist": tile_path, "failures": failures.lines,
                           "figures": summary, "chains": records,
                           "off_chain": {"asynchronous": asynchronous, "synchronizer": synchronizers, "spare": spares}},
                          handle, indent=1)

    # Top, and the macro's chains with the tile's repeated for each instance
    if arguments.level == "erft_dfe" and tile is not None:
        top, _ = load_design(arguments.netlist, cells, tile_modules, failures)
        if top is not None:
            top_chains, links, asynchronous, synchronizers, spares = trace_level(top, "erft_dfe", failures)
            top_records = [chain_record(top, chain, level="erft_dfe", scan_in=chain["scan_in"], scan_out=chain["scan_out"],
                                        clock="test_clk[0]", group=0) for chain in top_chains]
            with open(os.path.join(arguments.out, "erft_dfe_chains.json"), "w") as handle:
                json.dump({"level": "erft_dfe", "netlist": arguments.netlist, "failures": failures.lines,
                           "chains": top_records, "tile_links": links,
                           "off_chain": {"asynchronous": asynchronous, "synchronizer": synchronizers, "spare": spares}},
                          handle, indent=1)
            if len(top_chains) == TOP_CHAINS and len(links) == TILE_CHAINS * TILES and len(tile_chains) == TILE_CHAINS:
                macro = [dict(record, instance=None) for record in top_records]
                for link in links:
                    chain = tile_chains[link["tile_chain"]]
                    prefix = link["instance"] + "/"
                    macro.append({
                        "chain": link["chain"],
                        "level": "erft_tile",
                        "instance": link["instance"],
                        "scan_in": f"scan_in[{link['chain']}]",
                        "scan_out": f"scan_out[{link['chain']}]",
                        "clock": link["clock"],
                        "group": link["group"],
                        "length": len(chain["instances"]),
                        "flops": [prefix + tile.names[item] for item in chain["instances"]],
                        "si_parity": [(link["in_parity"] + parity) % 2 for parity in chain["si_parity"]],
                        "out_parity": (link["in_parity"] + chain["out_parity"] + link["out_parity"]) % 2,
                        "link_cells": chain["link_cells"],
                    })
                macro.sort(key=lambda record: record["chain"])
                summary = check_lengths("erft_dfe macro", [(f"macro chain {record['chain']}", record["length"])
                                                          for record in macro], failures)
                with open(os.path.join(arguments.out, "erft_dfe_macro_chains.json"), "w") as handle:
                    json.dump({"level": "erft_dfe", "netlist": arguments.netlist, "tile_netlist": tile_path,
                               "failures": failures.lines, "figures": summary, "chains": macro}, handle, indent=1)
            else:
                failures.add("macro chain file not written: the top or the tile could not be traced")

    for line in failures.lines:
        print(f"FAIL: {line}")
    print(f"scan chains {arguments.level}: {'FAIL' if failures.lines else 'pass'}, {len(failures.lines)} failures")
    return 1 if failures.lines else 0


if __name__ == "__main__":
    sys.exit(main())
