"""Pins of ivh_tile, placed from the data flow.

Usage: openroad -python -exit flow/pins_tile.py INPUT.odb OUTPUT.odb
"""

import sys

import odb

import pins
import settings

RING_FIELDS = ["ready", "valid", "token", "seq", "payload"]
NORTH_ORDER = ["agent_inv_valid", "agent_inv_ready", "agent_inv_data",
               "agent_ack_valid", "agent_ack_data"]
SOUTH_WEST_OF_CLOCK = ["tile_reset", "agent_enable", "stop_id", "test_mode",
                       "scan_enable", "scan_in"]
SOUTH_EAST_OF_CLOCK = ["scan_out", "ack_error", "ack_timeout"]
CONTROL_PIN_STEP_UM = 1.152
STRAP_CLEARANCE_UM = 0.1


def by_group(bterms, prefix, order):
    """Sort ports by the position of their field in order, then by bit."""
    def key(bterm):
        base, bit = pins.bit_key(pins.plain_name(bterm))
        field = base[len(prefix):] if prefix else base
        return order.index(field), bit
    return sorted(bterms, key=key)


def strap_keepouts(core, grid, um):
    """x intervals (dbu) taken by each VDD/VSS pair of M5 straps."""
    width = grid["width"] * um
    pair = 2 * width + grid["spacing"] * um
    clearance = STRAP_CLEARANCE_UM * um
    keepouts = []
    x = core.xMin() + grid["offset"] * um
    while x < core.xMax():
        keepouts.append((x - clearance, x + pair + clearance))
        x += grid["pitch"] * um
    return keepouts


def main(input_db, output_db):
    config = settings.load()["tile"]
    db = odb.dbDatabase.create()
    odb.read_db(db, input_db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = tech.getDbUnitsPerMicron()
    core = block.getCoreArea()
    edge_layer = tech.findLayer(config["edge_pin_layer"])
    face_layer = tech.findLayer(config["face_pin_layer"])

    # RING, WEST AND EAST
    ring_in = by_group(pins.ports(block, config["pins"]["west"]), "ring_in_", RING_FIELDS)
    ring_out = by_group(pins.ports(block, config["pins"]["east"]), "ring_out_", RING_FIELDS)
    if len(ring_in) != len(ring_out):
        raise SystemExit(f"{len(ring_in)} ring inputs against {len(ring_out)} ring outputs")
    lowest = core.yMin() + config["ring_pin_offset_um"] * um
    rows = [y for y in pins.tracks(block, edge_layer, "y") if y >= lowest]
    stride = round(config["ring_pin_pitch_um"] * um / (rows[1] - rows[0]))
    heights = rows[::stride][:len(ring_in)]
    for west, east, y in zip(ring_in, ring_out, heights):
        if pins.plain_name(west)[len("ring_in_"):] != pins.plain_name(east)[len("ring_out_"):]:
            raise SystemExit(f"{pins.plain_name(west)} faces {pins.plain_name(east)}")
        pins.place(block, west, edge_layer, "west", y)
        pins.place(block, east, edge_layer, "east", y)

    # AGENT LINK, NORTH
    keepouts = strap_keepouts(core, config["grid"]["m5"], um)
    columns = pins.free_tracks(pins.tracks(block, face_layer, "x"),
                               core.xMin() + um, core.xMax() - um, keepouts)
    agent = by_group(pins.ports(block, config["pins"]["north"]), "", NORTH_ORDER)
    for bterm, x in zip(agent, pins.spread(columns, len(agent))):
        pins.place(block, bterm, face_layer, "north", x)

    # CLOCK AND CONTROLS, SOUTH
    # The clock pin sits at the middle of the edge, where the tile's own
    # tree starts, and the controls step out from it on both sides.
    centre = (core.xMin() + core.xMax()) // 2
    clock_index = min(range(len(columns)), key=lambda index: abs(columns[index] - centre))
    pins.place(block, pins.port(block, "clk"), face_layer, "south", columns[clock_index])
    step = CONTROL_PIN_STEP_UM * um
    south = [b for b in pins.ports(block, config["pins"]["south"]) if pins.plain_name(b) != "clk"]
    west_side = by_group([b for b in south if pins.bit_key(pins.plain_name(b))[0] in SOUTH_WEST_OF_CLOCK],
                         "", SOUTH_WEST_OF_CLOCK)
    east_side = by_group([b for b in south if pins.bit_key(pins.plain_name(b))[0] in SOUTH_EAST_OF_CLOCK],
                         "", SOUTH_EAST_OF_CLOCK)
    if len(west_side) + len(east_side) != len(south):
        raise SystemExit("a south port has no place in the pin order")
    for side, sign in ((west_side, -1), (east_side, 1)):
        for count, bterm in enumerate(side, start=1):
            target = columns[clock_index] + sign * count * step
            x = min(columns, key=lambda column: abs(column - target))
            pins.place(block, bterm, face_layer, "south", x)

    unplaced = [pins.plain_name(b) for b in block.getBTerms()
                if b.getSigType() == "SIGNAL" and not b.getBPins()]
    if unplaced:
        raise SystemExit(f"ports without a pin: {' '.join(unplaced)}")
    odb.write_db(db, output_db)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
