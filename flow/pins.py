"""Ports by pattern, tracks and pin shapes, for the pin scripts."""

import fnmatch
import re

import odb

from netlist import plain_name

PIN_DEPTH_UM = 0.24   # how far a pin reaches in from the die edge

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def bit_key(name):
    """Sort key that keeps a bus in bit order: (bus name, bit)."""
    match = BUS_BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def ports(block, patterns):
    """Signal ports matching any of the glob patterns, in bit order."""
    found = [bterm for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")
             and any(fnmatch.fnmatchcase(plain_name(bterm), pattern) for pattern in patterns)]
    return sorted(found, key=lambda bterm: bit_key(plain_name(bterm)))


def port(block, name):
    for bterm in block.getBTerms():
        if plain_name(bterm) == name:
            return bterm
    raise SystemExit(f"port {name} not found")


def tracks(block, layer, axis):
    """Track coordinates (dbu) of a layer: axis 'x' for vertical wires, 'y' for horizontal."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"no tracks on {layer.getName()}: run make_tracks first")
    return list(grid.getGridX() if axis == "x" else grid.getGridY())


def spread(candidates, count):
    """Pick count coordinates evenly from a sorted list of free tracks."""
    if count > len(candidates):
        raise SystemExit(f"{count} pins need more than the {len(candidates)} free tracks")
    if count == 1:
        return [candidates[len(candidates) // 2]]
    step = (len(candidates) - 1) / (count - 1)
    return [candidates[round(index * step)] for index in range(count)]


def free_tracks(coordinates, low, high, blocked=()):
    """Tracks within [low, high] that fall in none of the blocked intervals."""
    return [c for c in coordinates
            if low <= c <= high and not any(start <= c <= end for start, end in blocked)]


def place(block, bterm, layer, edge, position):
    """Put a pin of bterm on one die edge, centred on a track at position (dbu)."""
    die = block.getDieArea()
    depth = block.getDb().getTech().getDbUnitsPerMicron() * PIN_DEPTH_UM
    depth = int(depth)
    half = layer.getWidth() // 2
    if edge == "north":
        box = (position - half, die.yMax() - depth, position + half, die.yMax())
    elif edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + depth)
    elif edge == "west":
        box = (die.xMin(), position - half, die.xMin() + depth, position + half)
    elif edge == "east":
        box = (die.xMax() - depth, position - half, die.xMax(), position + half)
    else:
        raise ValueError(edge)
    for old in list(bterm.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
    return pin


def edge_of(block, bterm):
    """Die edge that a placed pin touches, or None."""
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.yMax() == die.yMax():
                return "north"
            if box.yMin() == die.yMin():
                return "south"
            if box.xMin() == die.xMin():
                return "west"
            if box.xMax() == die.xMax():
                return "east"
    return None
