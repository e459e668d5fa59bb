"""Pins of ivh_top, placed from the data flow.

Usage: openroad -python -exit flow/pins_top.py INPUT.odb OUTPUT.odb
"""

import re
import sys

import odb

import pins
import settings
from netlist import plain_name
from top_geometry import TopGeometry

L3_EDGE_CLEARANCE_UM = 0.3
WEST_NORTH = ["ingress_*"]
WEST_SOUTH = ["scan_in*", "scan_out*", "scan_enable", "test_mode", "rst_n", "ring_power_good",
              "completion_*", "cfg_*"]
AGENT_PORT = re.compile(r"^agent(\d+)_(inv|ack)_(.*)$")


def place_west_group(block, layer, names, start, step):
    """Place ports on the west edge from start (dbu) outwards by step, in order."""
    bterms = []
    for pattern in names:
        bterms.extend(pins.ports(block, [pattern]))
    grid = pins.tracks(block, layer, "y")
    for index, bterm in enumerate(bterms):
        target = start + index * step
        pins.place(block, bterm, layer, "west", min(grid, key=lambda track: abs(track - target)))
    return len(bterms)


def ring_bands(block, geometry):
    """Heights (dbu) spanned by the ring pins of the two tiles at the west end."""
    north_name = geometry.names["north"][0]
    south_name = geometry.names["south"][0]
    bands = []
    for name in (north_name, south_name):
        inst = block.findInst(name)
        boxes = [iterm.getBBox() for iterm in inst.getITerms()
                 if iterm.getMTerm().getName().startswith("ring_") and iterm.getNet() is not None]
        if not boxes:
            raise SystemExit(f"{name} has no connected ring pins")
        bands.append((min(box.yMin() for box in boxes), max(box.yMax() for box in boxes)))
    return bands


def main(input_db, output_db):
    config = settings.load()
    top = config["top"]
    db = odb.dbDatabase.create()
    odb.read_db(db, input_db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()
    master = db.findMaster(top["tile_master"])
    geometry = TopGeometry(master.getWidth() / um, master.getHeight() / um, config)

    # L3 CROSSING BUS
    # Every other track of M4 and of M6 across the spine is a pin site, which
    # leaves the tracks between for the spine's own wiring. The bits take
    # sites evenly from the south, whichever layer a site is on.
    bus_in = pins.ports(block, ["l3_in_data*"])
    bus_out = {plain_name(b).replace("l3_out_data", ""): b for b in pins.ports(block, ["l3_out_data*"])}
    low = round((geometry.spine[0] + L3_EDGE_CLEARANCE_UM) * um)
    high = round((geometry.spine[1] - L3_EDGE_CLEARANCE_UM) * um)
    sites = []
    for name in top["l3_pin_layers"]:
        layer = tech.findLayer(name)
        sites.extend((y, layer) for y in pins.free_tracks(pins.tracks(block, layer, "y"), low, high)[::2])
    sites.sort(key=lambda site: site[0])
    if len(sites) < len(bus_in):
        raise SystemExit(f"{len(bus_in)} L3 bits need more than the spine's {len(sites)} pin sites")
    chosen = [sites[round(index * (len(sites) - 1) / (len(bus_in) - 1))] for index in range(len(bus_in))]
    for bterm, (y, layer) in zip(bus_in, chosen):
        pins.place(block, bterm, layer, "west", y)
        pins.place(block, bus_out[plain_name(bterm).replace("l3_in_data", "")], layer, "east", y)

    # OTHER WEST PORTS
    # The band beside the spine above it is left to the hop into stop 0, 98
    # wires that run straight across the home region to the tile's ring pins,
    # so the ingress pins start a clearance beyond those pins. The hop from
    # stop 7 has four wires, so the ports below the spine are packed against
    # it from the clock outwards: the scan ports first, whose wires run east
    # along the spine to every tile, then the home node's.
    west_layer = tech.findLayer(top["west_pin_layer"])
    step = round(top["west_pin_pitch_um"] * um)
    clearance = round(top["west_pin_clearance_um"] * um)
    north_ring, south_ring = ring_bands(block, geometry)
    north_start = north_ring[1] + clearance
    south_start = round((geometry.spine[0] - geometry.halo) * um)
    count = place_west_group(block, west_layer, ["clk"], south_start, step)
    count += place_west_group(block, west_layer, WEST_NORTH, north_start, step)
    count += place_west_group(block, west_layer, WEST_SOUTH, south_start - step, -step)
    print(f"{len(bus_in)} L3 bits on each side, {count} other ports on the west edge, "
          f"ingress from {north_start / um:.3f} um, ring pins of stop 0 up to {north_ring[1] / um:.3f} um")

    # AGENT LINKS
    # Straight above (stops 0 to 3) or below (stops 4 to 7) the tile's pin.
    agent_layer = tech.findLayer(top["agent_pin_layer"])
    tiles = {name: (orientation, block.findInst(name)) for name, _, _, orientation in geometry.tiles()}
    placed = 0
    for bterm in block.getBTerms():
        match = AGENT_PORT.match(plain_name(bterm))
        if not match:
            continue
        stop, direction, field = match.groups()
        name = f"u_tile_{stop}"
        orientation, tile = tiles[name]
        tile_pin = tile.findITerm(f"agent_{direction}_{field}")
        if tile_pin is None:
            raise SystemExit(f"{name} has no pin for {plain_name(bterm)}")
        box = tile_pin.getBBox()
        edge = "north" if orientation == "R0" else "south"
        pins.place(block, bterm, agent_layer, edge, (box.xMin() + box.xMax()) // 2)
        placed += 1
    print(f"{placed} agent pins in line with their tiles")

    unplaced = [plain_name(b) for b in block.getBTerms() if b.getSigType() == "SIGNAL" and not b.getBPins()]
    if unplaced:
        raise SystemExit(f"ports without a pin: {' '.join(unplaced)}")
    odb.write_db(db, output_db)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
