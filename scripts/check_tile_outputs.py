"""Hold every tile output in the top's netlist to its clamp, with nothing between.

Usage: scripts/check_tile_outputs.py [--netlist FILE] [--tile-netlist FILE] [--lef FILE ...]

Every output pin of every ivh_tile instance may drive only tile input pins and
the A pins of clamp cells (AND2 instances named *u_clamp*.u_and), and nothing
else may drive those nets. Every clamp's A pin must be driven straight from a
tile output pin. Exit status 0 when every pin holds, 1 on a violation, 2 when
a file cannot be read or parsed.
"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LEFS = [Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef" / name
            for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                         "asap7sc7p5t_28_SL_1x_220121a.lef")]
TILE = "ivh_tile"
TOP = "ivh_top"
TILE_NAME = re.compile(r"^u_tile_(\d+)$")
CLAMP_NAME = re.compile(r"(^|\.)u_clamp\w*\.u_and$")
CLAMP_CELL = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxzXZ_]+|\d+|[(){},.;:\[\]=#]|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1",
            "tri", "wand", "wor"}


class Unreadable(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# LIBRARY PIN DIRECTIONS
def lef_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                found = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1).upper() in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = found.group(1).lower() if found else "inout"
            directions[macro.group(1)] = pins
    if not directions:
        raise Unreadable("the LEF files hold no cell")
    return directions


# NETLIST
def module_body(text, name):
    match = re.search(rf"^\s*module\s+{re.escape(name)}\s*\(", text, re.M)
    if not match:
        raise Unreadable(f"the netlist holds no module {name}")
    header = text.find(";", match.end())
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, match.end())
    if header < 0 or not end:
        raise Unreadable(f"module {name} has no endmodule")
    return text[header + 1:end.start()]


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def declarations(body):
    """Ports as {bit: direction} and vector widths as {name: (msb, lsb)}."""
    ports = {}
    vectors = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] not in ("input", "output", "inout", "wire"):
            continue
        kind = tokens[0]
        position = 1
        msb = lsb = None
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                raise Unreadable(f"cannot read the declaration '{statement.strip()[:80]}'")
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            position += 5
        for name in tokens[position:]:
            if name == ",":
                continue
            name = plain(name)
            if msb is not None:
                vectors[name] = (msb, lsb)
            if kind != "wire":
                for bit in bits(name, msb, lsb):
                    ports[bit] = kind
    return ports, vectors


def expression_bits(tokens, vectors, where):
    """Net bits of a connection, most significant first; constants stay as written."""
    result = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            result += [token] * width
            position += 1
            continue
        name = plain(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if position + 3 < len(tokens) and tokens[position + 3] == "]":
                result.append(f"{name}[{tokens[position + 2]}]")
                position += 4
                continue
            if position + 5 < len(tokens) and tokens[position + 3] == ":" and tokens[position + 5] == "]":
                result += bits(name, int(tokens[position + 2]), int(tokens[position + 4]))
                position += 6
                continue
            raise Unreadable(f"cannot read the connection of {where}")
        if name in vectors:
            result += bits(name, *vectors[name])
        else:
            result.append(name)
        position += 1
    return result


def instances(body, vectors, pin_widths):
    """Instances as {name: (cell, {pin bit: net})}."""
    found = {}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in KEYWORDS:
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            raise Unreadable(f"cannot read the statement '{' '.join(tokens[:6])}'")
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise Unreadable(f"cannot read pin {pin} of {name}")
            depth = 1
            start = position + 3
            position = start
            while depth:
                if position >= len(tokens):
                    raise Unreadable(f"unbalanced connection of {name}.{pin}")
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
            nets = expression_bits(tokens[start:position - 1], vectors, f"{name}.{pin}")
            width = pin_widths(cell, pin)
            if width is None or width == 1:
                if len(nets) > 1:
                    raise Unreadable(f"{name}.{pin} has {len(nets)} nets for one bit")
                if nets:
                    pins[pin] = nets[0]
            else:
                msb, lsb = width
                names = bits(pin, msb, lsb)
                if nets and len(nets) != len(names):
                    raise Unreadable(f"{name}.{pin} has {len(nets)} nets for {len(names)} bits")
                pins.update(zip(names, nets))
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        if position < len(tokens) and tokens[position] != ")":
            raise Unreadable(f"cannot read the pins of {name}")
        found[name] = (cell, pins)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=str(ROOT / "build/ivh_top/6_final.v"))
    parser.add_argument("--tile-netlist", default=str(ROOT / "build/ivh_tile/6_final.v"))
    parser.add_argument("--lef", nargs="*", default=[str(path) for path in KIT_LEFS])
    args = parser.parse_args()

    try:
        cells = lef_directions(args.lef)
        tile_body = module_body(Path(args.tile_netlist).read_text(), TILE)
        tile_ports, tile_vectors = declarations(tile_body)
        if not tile_ports:
            raise Unreadable(f"module {TILE} declares no ports")
        top_body = module_body(Path(args.netlist).read_text(), TOP)
        top_ports, top_vectors = declarations(top_body)

        def pin_widths(cell, pin):
            if cell == TILE:
                if pin not in tile_vectors and pin not in tile_ports:
                    raise Unreadable(f"the tile has no port {pin}")
                return tile_vectors.get(pin)
            return None

        found = instances(top_body, top_vectors, pin_widths)
    except OSError as error:
        print(f"check_tile_outputs: ERROR {error}")
        sys.exit(2)
    except Unreadable as error:
        print(f"check_tile_outputs: ERROR {error}")
        sys.exit(2)

    def direction(cell, pin):
        if cell == TILE:
            return tile_ports[pin]
        if cell not in cells:
            return None
        return cells[cell].get(pin)

    # DRIVERS AND LOADS OF EVERY NET
    drivers = defaultdict(list)
    loads = defaultdict(list)
    unknown_cells = set()
    for bit, kind in top_ports.items():
        if kind == "input":
            drivers[bit].append(("port", bit, None))
        else:
            loads[bit].append(("port", bit, None))
    for name, (cell, pins) in found.items():
        for pin, net in pins.items():
            if "'" in net:
                continue
            kind = direction(cell, pin)
            if kind is None:
                unknown_cells.add(cell)
                continue
            (drivers if kind == "output" else loads)[net].append((name, pin, cell))
    if unknown_cells:
        print(f"check_tile_outputs: ERROR no LEF pin directions for {', '.join(sorted(unknown_cells)[:5])}")
        sys.exit(2)

    tiles = sorted((name for name, (cell, _) in found.items() if cell == TILE),
                   key=lambda name: int(TILE_NAME.match(name).group(1)) if TILE_NAME.match(name) else 99)
    if tiles != [f"u_tile_{number}" for number in range(8)]:
        print(f"check_tile_outputs: ERROR the tile instances are {tiles}, not u_tile_0 to u_tile_7")
        sys.exit(2)
    clamps = {name: pins for name, (cell, pins) in found.items() if CLAMP_NAME.search(name)}
    for name in clamps:
        if not CLAMP_CELL.match(found[name][0]):
            print(f"check_tile_outputs: ERROR the clamp {name} is a {found[name][0]}, not an AND2")
            sys.exit(2)

    # TILE OUTPUT PINS
    violations = []
    rows = []
    fed_clamps = set()
    output_bits = [bit for bit, kind in tile_ports.items() if kind == "output"]
    for tile in tiles:
        _, pins = found[tile]
        counts = defaultdict(int)
        for bit in output_bits:
            counts["outputs"] += 1
            net = pins.get(bit)
            if net is None:
                counts["unloaded"] += 1
                continue
            if "'" in net:
                violations.append(f"{tile}/{bit} is tied to the constant {net}")
                continue
            others = [driver for driver in drivers[net] if driver[:2] != (tile, bit)]
            for name, pin, cell in others:
                violations.append(f"{tile}/{bit} shares its net {net} with the driver "
                                  f"{name}/{pin}" + (f" ({cell})" if cell else ""))
            if not loads[net]:
                counts["unloaded"] += 1
            bad = False
            for name, pin, cell in loads[net]:
                if name == "port":
                    violations.append(f"{tile}/{bit} drives the top port {pin} with no clamp")
                    bad = True
                elif cell == TILE:
                    counts["tile inputs"] += 1
                elif name in clamps and pin == "A":
                    counts["clamps"] += 1
                    fed_clamps.add(name)
                elif name in clamps:
                    violations.append(f"{tile}/{bit} drives the enable pin {pin} of the clamp {name}")
                    bad = True
                else:
                    kind = ("buffer" if re.match(r"^(BUF|HB)", cell) else
                            "inverter" if re.match(r"^(INV|CKINV)", cell) else "always-on cell")
                    violations.append(f"{tile}/{bit} drives the {kind} {name}/{pin} ({cell}) on net {net}")
                    bad = True
            counts["violating"] += bad or bool(others)
        rows.append((tile, counts))

    # CLAMP INPUTS
    for name, pins in sorted(clamps.items()):
        net = pins.get("A")
        sources = drivers.get(net, []) if net else []
        from_tile = [driver for driver in sources if driver[2] == TILE]
        if name in fed_clamps and len(sources) == 1 and len(from_tile) == 1:
            continue
        described = ", ".join(f"{driver}/{pin}" + (f" ({cell})" if cell else "") for driver, pin, cell in sources)
        violations.append(f"the clamp {name} takes A from {net} driven by {described or 'nothing'}, "
                          "not straight from a tile output")

    print(f"Tile output check of {args.netlist} (tile ports from {args.tile_netlist})")
    print(f"{len(tiles)} tiles, {len(output_bits)} output bits each, {len(clamps)} clamp cells")
    print(f"{'tile':10} {'outputs':>8} {'clamps':>8} {'tiles':>8} {'unloaded':>9} {'violating':>10}")
    for tile, counts in rows:
        print(f"{tile:10} {counts['outputs']:8d} {counts['clamps']:8d} {counts['tile inputs']:8d} "
              f"{counts['unloaded']:9d} {counts['violating']:10d}")
    for violation in violations:
        print(f"VIOLATION {violation}")
    print(f"FIGURE tile_outputs_checked {sum(counts['outputs'] for _, counts in rows)}")
    print(f"FIGURE tile_outputs_clamped {sum(counts['clamps'] for _, counts in rows)}")
    print(f"FIGURE tile_outputs_to_tiles {sum(counts['tile inputs'] for _, counts in rows)}")
    print(f"FIGURE tile_outputs_unloaded {sum(counts['unloaded'] for _, counts in rows)}")
    print(f"FIGURE tile_outputs_violations {len(violations)}")
    print(f"FAILED: {len(violations)} violations" if violations else
          "PASSED: every tile output drives only tile inputs and clamp A pins, with nothing between")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    main()
