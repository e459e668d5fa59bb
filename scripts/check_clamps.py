"""Hold the tile outputs in the top's netlist to the clamp rule.

Usage: openroad -python -exit scripts/check_clamps.py [--netlist FILE] [--tile-netlist FILE]
       [--database FILE] [--max-distance-um 20]

Every net driven by a tile output may reach only tile inputs and the A pins
of clamps (the AND2 cell of an ivh_iso_and wrapper), with no port, buffer or
other load on it. Each clamp must stand within the distance of its tile pin
in the placed database. Exit status 0 when both hold, 1 when one fails, 2
when a file cannot be read.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gate_sim  # noqa: E402

ROOT = gate_sim.ROOT
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])*|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+|\d+|[(){},.;:\[\]=]")
CLAMP_NAME = re.compile(r"(^|\.)u_clamp\w*\.u_and$")
CLAMP_CELL = re.compile(r"^AND2x\d+_ASAP7_75t_\w+$")
TILE = "ivh_tile"


class Unreadable(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_top(text, tile_ports):
    """Instances of the top module as {name: (cell, {pin bit: net})} and its port bits."""
    start = text.find("module ivh_top")
    if start < 0:
        raise Unreadable("the netlist holds no module ivh_top")
    body = text[start:text.find("endmodule", start)]
    ports = set()
    for direction, _, msb, lsb, names in gate_sim.DECLARATION.findall(body):
        for name in names.split(","):
            name = name.strip()
            if name:
                ports.update(bits(name, int(msb) if msb else None, int(lsb) if lsb else None))
    instances = {}
    for statement in body.split(";")[1:]:
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[0] in gate_sim.KEYWORDS or tokens[2] != "(":
            continue
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 2
            while True:
                token = tokens[position]
                position += 1
                if token in "({":
                    depth += 1
                elif token in ")}":
                    depth -= 1
                    if depth == 0:
                        break
                elif token != ",":
                    expression.append(plain(token))
            if cell == TILE and pin in tile_ports:
                _, msb, lsb = tile_ports[pin]
                names = bits(pin, msb, lsb)
                if expression and len(expression) != len(names):
                    raise Unreadable(f"{name}.{pin} has {len(expression)} nets for {len(names)} bits")
                pins.update(zip(names, expression))
            elif len(expression) == 1:
                pins[pin] = expression[0]
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        instances[name] = (cell, pins)
    return instances, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=str(ROOT / "build/ivh_top/6_final.v"))
    parser.add_argument("--tile-netlist", default=str(ROOT / "build/ivh_tile/6_final.v"))
    parser.add_argument("--database", default=str(ROOT / "build/ivh_top/6_final.odb"))
    parser.add_argument("--max-distance-um", type=float, default=20.0)
    args = parser.parse_args()

    try:
        tile_ports = gate_sim.module_ports(gate_sim.read_text(args.tile_netlist), TILE)
        instances, top_ports = parse_top(gate_sim.read_text(args.netlist), tile_ports)
        if not Path(args.database).is_file():
            raise Unreadable(f"{args.database} is missing")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        if db.getChip() is None or db.getChip().getBlock().getName() != "ivh_top":
            raise Unreadable(f"{args.database} holds no placed ivh_top")
    except (Unreadable, gate_sim.SimError) as error:
        print(f"check_clamps: ERROR {error}")
        sys.exit(2)

    # LOADS OF EVERY NET
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cell == TILE:
                base = pin.split("[")[0]
                if tile_ports[base][0] == "output":
                    continue
            elif pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                continue
            loads[net].append((name, cell, pin))

    # TILE OUTPUT NETS
    tiles = sorted(name for name, (cell, _) in instances.items() if cell == TILE)
    if len(tiles) != 8:
        print(f"check_clamps: ERROR the netlist has {len(tiles)} tile instances, not 8")
        sys.exit(2)
    faults = []
    clamps = []
    tile_to_tile = 0
    unloaded = 0
    for tile in tiles:
        _, pins = instances[tile]
        for port, (direction, msb, lsb) in tile_ports.items():
            if direction != "output":
                continue
            for pin in bits(port, msb, lsb):
                net = pins.get(pin)
                if net is None or "'" in net:
                    continue
                if net in top_ports:
                    faults.append(f"{tile}/{pin} drives the port {net}")
                if not loads[net]:
                    unloaded += 1
                for load, cell, load_pin in loads[net]:
                    if cell == TILE:
                        if tile_ports[load_pin.split("[")[0]][0] == "input":
                            tile_to_tile += 1
                            continue
                    elif CLAMP_CELL.match(cell) and CLAMP_NAME.search(load) and load_pin == "A":
                        clamps.append((tile, pin, load))
                        continue
                    kind = "buffer" if re.match(r"^(BUF|INV|HB|CKINV)", cell) else "load"
                    faults.append(f"{tile}/{pin} drives the {kind} {load}/{load_pin} ({cell})")

    # CLAMP DISTANCES
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    placed = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    distances = []
    for tile, pin, clamp in clamps:
        tile_inst = placed.get(tile)
        clamp_inst = placed.get(clamp)
        if tile_inst is None or clamp_inst is None:
            faults.append(f"{tile if tile_inst is None else clamp} is not in the database")
            continue
        tile_pin = next((iterm for iterm in tile_inst.getITerms()
                         if iterm.getMTerm().getName().replace("\\", "") == pin), None)
        clamp_pin = clamp_inst.findITerm("A")
        if tile_pin is None or not clamp_inst.isPlaced():
            faults.append(f"{tile}/{pin} or {clamp} has no place in the database")
            continue
        a = tile_pin.getBBox()
        b = clamp_pin.getBBox()
        distance = (abs(a.xCenter() - b.xCenter()) + abs(a.yCenter() - b.yCenter())) / dbu
        distances.append((distance, f"{clamp} from {tile}/{pin}"))
    far = [(distance, where) for distance, where in distances if distance > args.max_distance_um]
    for distance, where in sorted(far, reverse=True)[:10]:
        faults.append(f"{where} is {distance:.1f} um away")

    worst = max(distances) if distances else (0.0, "none")
    print(f"Clamp check of {args.netlist} with {args.database}")
    print(f"{len(tiles)} tiles, {len(clamps)} clamped tile outputs, {tile_to_tile} tile-to-tile loads, "
          f"{unloaded} unloaded tile outputs")
    print(f"worst clamp distance {worst[0]:.1f} um ({worst[1]}), limit {args.max_distance_um:.1f} um "
          f"(Manhattan, pin centre to pin centre)")
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    print(f"FIGURE clamp_count {len(clamps)}")
    print(f"FIGURE clamp_faults {len(faults)}")
    print(f"FIGURE clamp_worst_distance_um {worst[0]:.1f}")
    print(f"FIGURE clamp_over_distance {len(far)}")
    print(f"FAILED: {len(faults)} faults" if faults else "PASSED: every tile output reaches only tile inputs "
          "and nearby clamps")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
