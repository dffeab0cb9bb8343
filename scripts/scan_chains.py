#!/usr/bin/env python3
# ======================================================================
#  scan_chains.py
#  Scan chain description traced through the routed netlists
# ======================================================================

import argparse
import os
import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\[\d+(?::\d+)?\]|[(){},;.=:#]")


def fail(message):
    raise SystemExit(f"scan_chains: {message}")


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        if not tokens or tokens[0] != "module":
            fail(f"{path} does not begin with a module")
        self.name = self.plain(tokens[1])
        end = tokens.index(";")
        for statement in self.statements(tokens[end + 1:]):
            self.read_statement(statement)
        for port, direction in self.ports.items():
            if direction == "input":
                for bit in self.bits(port):
                    self.drive(bit, ("port", port, bit))

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def statements(self, tokens):
        statement = []
        for token in tokens:
            if token == "endmodule":
                if statement:
                    fail(f"{self.path}: statement not closed before endmodule")
                return
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)
        fail(f"{self.path}: no endmodule")

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
        return [name]

    def drive(self, net, driver):
        if net in self.drivers:
            fail(f"{self.path}: net {net} has two drivers")
        self.drivers[net] = driver

    def expression(self, tokens):
        """Bit nets of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                fail(f"{self.path}: unclosed concatenation {' '.join(tokens[:6])}")
            parts = []
            current = []
            for token in tokens[1:-1]:
                if token == ",":
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.expression(part)]
        if re.fullmatch(r"\d+'[bBhHdD].*", tokens[0]) and len(tokens) == 1:
            return [f"const:{tokens[0]}"]
        name = self.plain(tokens[0])
        if len(tokens) == 1:
            return self.bits(name)
        if len(tokens) == 2 and re.fullmatch(r"\[\d+\]", tokens[1]):
            return [f"{name}{tokens[1]}"]
        if len(tokens) == 2 and re.fullmatch(r"\[\d+:\d+\]", tokens[1]):
            high, low = map(int, tokens[1][1:-1].split(":"))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        fail(f"{self.path}: connection '{' '.join(tokens)}' is not read")

    def read_statement(self, tokens):
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            at = 1
            bus = None
            if at < len(tokens) and re.fullmatch(r"\[\d+:\d+\]", tokens[at]):
                bus = tuple(map(int, tokens[at][1:-1].split(":")))
                at += 1
            for token in tokens[at:]:
                if token == ",":
                    continue
                name = self.plain(token)
                if bus:
                    self.ranges[name] = bus
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            split = tokens.index("=")
            targets = self.expression(tokens[1:split])
            sources = self.expression(tokens[split + 1:])
            if len(targets) != len(sources):
                fail(f"{self.path}: assign of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                self.drive(target, ("assign", source))
            return
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"{self.path}: statement '{' '.join(tokens[:6])}' is not read")
        cell, name = tokens[0], self.plain(tokens[1])
        if name in self.cells:
            fail(f"{self.path}: instance {name} appears twice")
        self.cells[name] = cell
        connections = {}
        body = tokens[3:-1]
        at = 0
        while at < len(body):
            if body[at] == ",":
                at += 1
                continue
            if body[at] != "." or body[at + 2] != "(":
                fail(f"{self.path}: instance {name}: connection '{' '.join(body[at:at + 4])}' is not by name")
            pin = body[at + 1]
            depth = 0
            close = at + 2
            while True:
                if body[close] == "(":
                    depth += 1
                elif body[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            connections[pin] = self.expression(body[at + 3:close])
            at = close + 1
        self.pins[name] = connections

    def index_drivers(self, blocks):
        """Driver of every net; blocks maps a hardened block to its netlist."""
        for name, connections in self.pins.items():
            block = blocks.get(self.cells[name])
            outputs = block.outputs if block else OUTPUT_PINS
            for pin, nets in connections.items():
                if pin not in outputs:
                    continue
                if block and pin in block.ranges:
                    high, low = block.ranges[pin]
                    if len(nets) != high - low + 1:
                        fail(f"{self.path}: {name}.{pin} connects {len(nets)} bits")
                    names = [f"{pin}[{index}]" for index in range(high, low - 1, -1)]
                elif len(nets) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for bit_pin, net in zip(names, nets):
                    if not net.startswith("const:"):
                        self.drive(net, ("cell", name, bit_pin))

    def pin_net(self, name, pin):
        """Net on one pin of an instance; pin may be a bus bit such as scan_in[3]."""
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        connections = self.pins[name]
        if match and match.group(1) in connections:
            nets = connections[match.group(1)]
            index = int(match.group(2))
            if index >= len(nets):
                fail(f"{self.path}: {name}.{pin} is not connected")
            return nets[len(nets) - 1 - index]
        if pin not in connections or len(connections[pin]) != 1:
            fail(f"{self.path}: {name}.{pin} is not connected")
        return connections[pin][0]


def read_block(path):
    """A hardened block's netlist, with its outputs."""
    block = Netlist(path)
    block.outputs = {port for port, direction in block.ports.items() if direction == "output"}
    return block


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

def trace_chain(netlist, net, blocks, tag):
    """Cells met going back from a net to a port or a block pin, in shift order, and the inverters passed."""
    cells = []
    inverters = 0
    for _ in range(100000):
        if net not in netlist.drivers:
            fail(f"{netlist.path}: {tag}: net {net} has no driver")
        driver = netlist.drivers[net]
        if driver[0] == "port":
            return list(reversed(cells)), ("port", driver[2]), inverters
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, pin = driver
        cell = netlist.cells[name]
        if cell in blocks:
            return list(reversed(cells)), ("block", name, pin), inverters
        if cell.startswith("BUF") and pin == "Y":
            net = netlist.pin_net(name, "A")
        elif cell.startswith("INV") and pin == "Y":
            inverters += 1
            net = netlist.pin_net(name, "A")
        elif cell.startswith("SDFH") and pin == "QN":
            cells.append(("flop", name, cell))
            net = netlist.pin_net(name, "SI")
        elif cell.startswith("DLL") and pin == "Q":
            cells.append(("latch", name, cell))
            net = netlist.pin_net(name, "D")
        else:
            fail(f"{netlist.path}: {tag}: {cell} {name} (pin {pin}) stands on the chain")
    fail(f"{netlist.path}: {tag}: the trace does not end")


def trace_source(netlist, net, allowed, tag):
    """Port that a control net comes from through buffers, inverters and clock gates; with the inversions."""
    inversions = 0
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None:
            fail(f"{netlist.path}: {tag}: net {net} has no driver")
        if driver[0] == "port":
            return driver[2], inversions
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, pin = driver
        cell = netlist.cells[name]
        if cell.startswith("BUF") and pin == "Y":
            net = netlist.pin_net(name, "A")
        elif allowed and re.match(r"(CK)?INV", cell) and pin == "Y":
            inversions += 1
            net = netlist.pin_net(name, "A")
        elif allowed and cell.startswith("ICG") and pin == "GCLK":
            net = netlist.pin_net(name, "CLK")
        else:
            fail(f"{netlist.path}: {tag}: {cell} {name} (pin {pin}) drives it")
    fail(f"{netlist.path}: {tag}: the trace does not end")


def check_controls(netlist, cells, clock_port, enable_port, tag):
    for kind, name, _ in cells:
        source, inversions = trace_source(netlist, netlist.pin_net(name, "CLK"), True, f"{tag} {name} CLK")
        if source != clock_port or inversions % 2:
            fail(f"{netlist.path}: {name}: CLK comes from {source} through {inversions} inversions")
        if kind == "flop":
            source, _ = trace_source(netlist, netlist.pin_net(name, "SE"), False, f"{tag} {name} SE")
            if source != enable_port:
                fail(f"{netlist.path}: {name}: SE comes from {source}, not {enable_port}")


# ----------------------------------------------------------------------
# Chain files written by the scan stitch
# ----------------------------------------------------------------------

def lines_of(path):
    try:
        with open(path) as handle:
            return handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_tile_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(lines_of(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        head = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)\n?", line)
        cell = re.fullmatch(r"  (\d+) (\S+)\n?", line)
        if head:
            chain, port_in, port_out, length = map(int, head.groups())
            if port_in != chain or port_out != chain or chain in chains:
                fail(f"{path}:{number}: chain line '{line.strip()}'")
            current = {"length": length, "flops": []}
            chains[chain] = current
        elif cell and current is not None and int(cell.group(1)) == len(current["flops"]):
            current["flops"].append(cell.group(2).replace("\\", ""))
        else:
            fail(f"{path}:{number}: line '{line.strip()}' is not read")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            fail(f"{path}: chain {chain} lists {len(entry['flops'])} flip-flops for length {entry['length']}")
    return chains


def read_top_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(lines_of(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        text = line.rstrip("\n")
        head = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) tile (\d+) top (\d+)", text)
        latch = re.fullmatch(r"  latch (\S+)", text)
        tile = re.fullmatch(r"  tile (\S+) chain (\d+) length (\d+)", text)
        flop = re.fullmatch(r"  flop (\d+) (\S+)", text)
        if head:
            chain, port_in, port_out, length, tile_part, top_part = map(int, head.groups())
            if port_in != chain or port_out != chain or chain in chains or tile_part + top_part != length:
                fail(f"{path}:{number}: chain line '{text}'")
            current = {"length": length, "tile_part": tile_part, "top_part": top_part, "latches": [],
                       "tile": None, "flops": []}
            chains[chain] = current
        elif latch and current is not None and len(current["latches"]) < 2:
            current["latches"].append(latch.group(1))
        elif tile and current is not None and current["tile"] is None:
            current["tile"] = (tile.group(1), int(tile.group(2)), int(tile.group(3)))
        elif flop and current is not None and int(flop.group(1)) == len(current["flops"]):
            current["flops"].append(flop.group(2).replace("\\", ""))
        else:
            fail(f"{path}:{number}: line '{text}' is not read")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["top_part"] or len(entry["latches"]) != 2 or entry["tile"] is None:
            fail(f"{path}: chain {chain} is incomplete")
    return chains


# ----------------------------------------------------------------------
# Liberty: clock edge of each sequential master
# ----------------------------------------------------------------------

def clocking(paths, masters):
    found = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for master in masters:
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            following = text.find("\n  cell (", start + 1)
            body = text[start:following if following > 0 else len(text)]
            edge = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", body)
            enable = re.search(r"enable\s*:\s*\"([^\"]+)\"", body)
            if edge:
                found[master] = "rising edge of clk" if edge.group(1) == "CLK" else "falling edge of clk"
            elif enable:
                found[master] = "transparent while clk is high" if enable.group(1) == "CLK" \
                    else "transparent while clk is low"
    missing = sorted(set(masters) - set(found))
    if missing:
        fail(f"no clocking found in Liberty for {' '.join(missing)}")
    return found


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Scan chain description of both levels")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--tap", required=True, help="TAP RTL, for the instruction that sets test mode")
    parser.add_argument("--liberty", required=True, nargs="+", help="sequential cell libraries")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Test mode instruction
    try:
        with open(args.tap) as handle:
            tap_text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.tap}: {error}")
    found = re.findall(r"test_mode\s*<=\s*instruction_shift\s*==\s*IR_(\w+)\s*;", tap_text)
    if len(found) != 1:
        fail(f"{args.tap}: {len(found)} test mode decodes, not one")
    code = re.findall(r"localparam\s+logic\s+\[(\d+):0\]\s+IR_" + found[0] + r"\s*=\s*\d+'b([01]+)\s*;", tap_text)
    if len(code) != 1:
        fail(f"{args.tap}: IR_{found[0]} is not defined once")
    test_instruction, test_code = found[0], f"{int(code[0][0]) + 1}'b{code[0][1]}"

    # Netlists and chain files
    tile = read_block(args.tile_netlist)
    top = Netlist(args.top_netlist)
    blocks = {tile.name: tile}
    tile.index_drivers({})
    top.index_drivers(blocks)
    tile_chains = read_tile_chains(args.tile_chains)
    top_chains = read_top_chains(args.top_chains)
    if sorted(top_chains) != list(range(64)) or sorted(tile_chains) != list(range(8)):
        fail(f"{len(top_chains)} top chains and {len(tile_chains)} tile chains, not 64 and 8")

    # Tile chains, traced from each scan_out back to its scan_in
    tile_traced = {}
    tile_inverters = {}
    for chain in sorted(tile_chains):
        cells, end, inverters = trace_chain(tile, f"scan_out[{chain}]", {}, f"tile chain {chain}")
        if end != ("port", f"scan_in[{chain}]"):
            fail(f"{args.tile_netlist}: tile chain {chain} starts at {end}, not scan_in[{chain}]")
        if any(kind != "flop" for kind, _, _ in cells):
            fail(f"{args.tile_netlist}: tile chain {chain} holds a latch")
        names = [name for _, name, _ in cells]
        if names != tile_chains[chain]["flops"]:
            fail(f"{args.tile_chains}: chain {chain} differs from the netlist's")
        check_controls(tile, cells, "clk", "scan_en", f"tile chain {chain}")
        tile_traced[chain] = cells
        tile_inverters[chain] = inverters

    # Top chains: top segment, exit latch, tile chain, entry latch, port
    masters = {cell for cells in tile_traced.values() for _, _, cell in cells}
    for chain in sorted(top_chains):
        entry = top_chains[chain]
        tag = f"chain {chain}"
        segment, end, segment_inverters = trace_chain(top, f"scan_out[{chain}]", blocks, tag)
        tile_name, tile_chain, tile_length = entry["tile"]
        if end != ("block", tile_name, f"scan_out[{tile_chain}]"):
            fail(f"{args.top_netlist}: {tag} leaves {end}, not {tile_name} scan_out[{tile_chain}]")
        if [kind for kind, _, _ in segment[:1]] != ["latch"] or any(kind != "flop" for kind, _, _ in segment[1:]):
            fail(f"{args.top_netlist}: {tag}: the top segment does not start at one lockup latch")
        if segment[0][1] != entry["latches"][1] or [name for _, name, _ in segment[1:]] != entry["flops"]:
            fail(f"{args.top_chains}: {tag}: the top segment differs from the netlist's")
        if tile_length != len(tile_traced[tile_chain]):
            fail(f"{args.top_chains}: {tag}: tile segment of {tile_length}, the tile's chain has "
                 f"{len(tile_traced[tile_chain])}")
        head, start, head_inverters = trace_chain(top, top.pin_net(tile_name, f"scan_in[{tile_chain}]"), blocks,
                                                  tag)
        if start != ("port", f"scan_in[{chain}]") or [kind for kind, _, _ in head] != ["latch"]:
            fail(f"{args.top_netlist}: {tag} enters {tile_name} from {start} through {len(head)} cells")
        if head[0][1] != entry["latches"][0]:
            fail(f"{args.top_chains}: {tag}: entry latch {entry['latches'][0]}, the netlist has {head[0][1]}")
        check_controls(top, head + segment, "clk", "scan_en", tag)
        if len(tile_traced[tile_chain]) + len(segment) - 1 != entry["length"]:
            fail(f"{args.top_chains}: {tag}: length {entry['length']} does not add up")
        entry["inverts"] = (entry["length"] + head_inverters + segment_inverters + tile_inverters[tile_chain]) % 2
        masters |= {cell for _, _, cell in head + segment}
    edges = clocking(args.liberty, sorted(masters))

    # Document
    lengths = [entry["length"] for entry in top_chains.values()]
    spread = (max(lengths) - min(lengths)) / max(lengths) * 100
    flops_top = sum(entry["top_part"] for entry in top_chains.values())
    out = []
    out.append(f".. Generated by scripts/scan_chains.py from {args.top_chains} and {args.tile_chains},\n"
               f".. each chain traced through {args.top_netlist} and {args.tile_netlist}, with the\n"
               f".. clocking of {', '.join(os.path.basename(path) for path in args.liberty)}. Do not edit.\n\n")
    title = "fpr scan chains"
    out.append("=" * len(title) + "\n" + title + "\n" + "=" * len(title) + "\n\n")

    out.append("1. Shift\n========\n\n")
    out.append(f"The resolver has {len(top_chains)} scan chains of {min(lengths)} to {max(lengths)} flip-flops "
               f"({spread:.2f}% apart),\n"
               f"{flops_top} in the top and {sum(len(cells) for cells in tile_traced.values())} in each of the "
               f"eight tiles. Chain *k* runs from\n``scan_in[k]`` to ``scan_out[k]``. "
               f"Test mode is set by the TAP instruction {test_instruction}\n"
               f"({test_code}) and holds while it is the current instruction. ``scan_en`` high selects\n"
               f"the scan input of every flip-flop and opens every clock gate. The cells on the\n"
               f"chains are clocked as below.\n\n")
    rows = [(f"``{master}``", edges[master]) for master in sorted(masters)]
    out.append(table(rows, ("Cell", "Clocking")))
    if all(entry["inverts"] == entry["length"] % 2 for entry in top_chains.values()):
        out.append("\nEvery flip-flop drives the next one's scan input from its inverted output, and\n"
                   "the inverters that the repair left on the scan paths come in pairs, so a bit\n"
                   "leaves ``scan_out[k]`` inverted after an odd count of flip-flops.")
    else:
        out.append("\nEvery flip-flop drives the next one's scan input from its inverted output, and\n"
                   "some chains hold an odd count of inverters besides, so the column Inverts below\n"
                   "gives each chain's polarity.")
    out.append(" The lockup\n"
               "latches add no shift cycle. A bit applied to ``scan_in[k]`` before rising edge\n"
               "*c* appears on ``scan_out[k]`` after rising edge *c* + length - 1.\n\n")

    out.append("2. Chains\n=========\n\n")
    out.append("Each chain enters a tile through an entry lockup latch and returns through an\n"
               "exit lockup latch into its top segment. The chains are listed below.\n\n")
    rows = []
    for chain in sorted(top_chains):
        entry = top_chains[chain]
        tile_name, tile_chain, tile_length = entry["tile"]
        rows.append((chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", entry["length"],
                     "yes" if entry["inverts"] else "no", f"``{entry['latches'][0]}``",
                     f"{tile_name} chain {tile_chain} ({tile_length})", f"``{entry['latches'][1]}``",
                     entry["top_part"]))
    out.append(table(rows, ("Chain", "Input", "Output", "Length", "Inverts", "Entry latch", "Tile segment",
                            "Exit latch", "Top flip-flops")))

    out.append("\n3. Tile chains\n==============\n\n")
    out.append("The hardened tile has eight chains of its own, the same in every copy. They are\n"
               "listed below.\n\n")
    rows = [(chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", len(cells)) for chain, cells in
            sorted(tile_traced.items())]
    out.append(table(rows, ("Chain", "Input", "Output", "Length")))

    out.append("\n4. Cells in shift order\n=======================\n\n")
    out.append("Position 0 is the flip-flop nearest ``scan_in[k]``. The tile's positions come\n"
               "first in each chain, and the tile's cells are listed once, in section 5.\n")
    for chain in sorted(top_chains):
        entry = top_chains[chain]
        tile_name, tile_chain, tile_length = entry["tile"]
        heading = f"Chain {chain}"
        out.append(f"\n{heading}\n{'-' * len(heading)}\n\n::\n\n")
        out.append(f"   scan_in[{chain}]\n   latch {entry['latches'][0]}\n")
        out.append(f"   {0:>4} to {tile_length - 1:>4}  {tile_name} chain {tile_chain}\n")
        out.append(f"   latch {entry['latches'][1]}\n")
        for position, name in enumerate(entry["flops"], tile_length):
            out.append(f"   {position:>4}  {name}\n")
        out.append(f"   scan_out[{chain}]\n")

    out.append("\n5. Tile cells in shift order\n============================\n")
    for chain, cells in sorted(tile_traced.items()):
        heading = f"Tile chain {chain}"
        out.append(f"\n{heading}\n{'-' * len(heading)}\n\n::\n\n")
        out.append(f"   scan_in[{chain}]\n")
        for position, (_, name, _) in enumerate(cells):
            out.append(f"   {position:>4}  {name}\n")
        out.append(f"   scan_out[{chain}]\n")

    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print(f"scan_chains: {len(top_chains)} chains of {min(lengths)} to {max(lengths)} traced through both "
          f"netlists -> {args.out}")


if __name__ == "__main__":
    main()
