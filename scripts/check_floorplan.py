"""Hold a placed level to the floorplan and scan targets.

Usage: openroad -python -exit scripts/check_floorplan.py --level tile|top
       [--settings flow/floorplan.toml] [--limits signoff/NAME.limits.toml] DATABASE

Exit status 0 when every rule holds, 1 when one fails, 2 when the database
or a settings file can't be read.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

import netlist  # noqa: E402
import pins  # noqa: E402

LAYER_NUMBER = re.compile(r"^M(\d+)$")
SCAN_FLOP = re.compile(r"^SDFH")
FIRST_STAGE = re.compile(r"^(?P<scope>(.*\.)?)stage1(\$.*)?$")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, detail):
        self.failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def need(table, *keys):
    for key in keys:
        if not isinstance(table, dict) or key not in table:
            raise Unreadable(f"setting {'.'.join(keys)} is missing")
        table = table[key]
    return table


def layer_number(name):
    match = LAYER_NUMBER.match(name)
    return int(match.group(1)) if match else 0


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def std_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


# PIN SIDES
def check_pin_sides(report, block, sides):
    wrong = []
    missing = []
    for side, patterns in sides.items():
        for bterm in pins.ports(block, patterns):
            edge = pins.edge_of(block, bterm)
            if edge is None:
                missing.append(netlist.plain_name(bterm))
            elif edge != side:
                wrong.append(f"{netlist.plain_name(bterm)} on {edge}, not {side}")
    listed = {b.getName() for patterns in sides.values() for b in pins.ports(block, patterns)}
    unlisted = [netlist.plain_name(b) for b in block.getBTerms()
                if b.getSigType() == "SIGNAL" and b.getName() not in listed]
    report.rule("pin sides", not wrong and not missing and not unlisted,
                f"{len(listed)} ports; wrong side {len(wrong)}, no pin {len(missing)}, no side given "
                f"{len(unlisted)}" + (f" ({(wrong + missing + unlisted)[0]})" if wrong or missing or unlisted else ""))


# ROUTING LAYERS
def check_layers(report, block, top_layer, top_supply_layer):
    limit = layer_number(top_layer)
    supply_limit = layer_number(top_supply_layer)
    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if layer_number(box.getTechLayer().getName()) > limit:
                    above.append(f"pin {netlist.plain_name(bterm)} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None and not net.isSpecial():
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer_number(layer.getName()) > limit:
                    above.append(f"wire of {net.getName()} on {layer.getName()}")
                    break
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer_number(layer.getName()) > supply_limit:
                    above.append(f"supply {net.getName()} on {layer.getName()}")
                    break
    report.rule("routing layers", not above,
                f"signals up to {top_layer}, supplies up to {top_supply_layer}"
                + (f"; {len(above)} above, such as {above[0]}" if above else ""))


# KEEP-OUTS
def check_keepouts(report, block, halo_um):
    core = box_um(block, block.getCoreArea())
    problems = []
    macros = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = [(x1 - halo_um, y1 - halo_um, x2 + halo_um, y2 + halo_um) for x1, y1, x2, y2 in macros]
    regions = {}
    for region in block.getRegions():
        boxes = [box_um(block, box) for box in region.getBoundaries()]
        members = {inst.getName() for inst in region.getRegionInsts()}
        for group in region.getGroups():
            members.update(inst.getName() for inst in group.getInsts())
        regions[region.getName()] = (region, boxes, members)
    blocked = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()
               if not blockage.isSoft()]
    unplaced = 0
    for inst in std_cells(block):
        if str(inst.getSourceType()) == "DIST":
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = box_um(block, inst.getBBox())
        if not inside(box, core):
            problems.append(f"{inst.getName()} outside the core")
        if any(overlaps(box, keepout) for keepout in halo):
            problems.append(f"{inst.getName()} within a tile's halo")
        if any(overlaps(box, keepout) for keepout in blocked):
            problems.append(f"{inst.getName()} on a placement blockage")
        for name, (region, boxes, members) in regions.items():
            member = inst.getName() in members
            within = any(inside(box, area) for area in boxes)
            touches = any(overlaps(box, area) for area in boxes)
            if member and not within:
                problems.append(f"{inst.getName()} outside its fence {name}")
            elif not member and touches and str(region.getRegionType()) == "EXCLUSIVE":
                problems.append(f"{inst.getName()} inside fence {name}")
    report.rule("keep-outs", not problems and unplaced == 0,
                f"{len(macros)} macros, {len(regions)} fences, {len(blocked)} blockages, {unplaced} cells unplaced"
                + (f"; {len(problems)} faults, such as {problems[0]}" if problems else ""))


# SCAN CHAINS
def clock_port(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return netlist.plain_name(net.getBTerms()[0])
        source = netlist.driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif netlist.is_repeater(inst):
            net = netlist.signal_input(inst).getNet()
        else:
            return None
    return None


def next_in_chain(net):
    """The scan flop whose SI a net reaches, else the output ports it reaches."""
    for load in netlist.trace_forward(net):
        if load.getMTerm().getName() == "SI" and SCAN_FLOP.match(load.getInst().getMaster().getName()):
            return load.getInst()
    ports = set()
    seen = {net.getId()}
    pending = [net]
    while pending:
        current = pending.pop()
        ports.update(netlist.plain_name(b) for b in current.getBTerms() if b.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and netlist.is_repeater(inst):
                output = netlist.signal_output(inst).getNet()
                if output is not None and output.getId() not in seen:
                    seen.add(output.getId())
                    pending.append(output)
    return ports


def check_scan(report, block, chains):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    if not flops:
        report.rule("scan chains", False, "no scan flip-flop: the scan swap has not run")
        return
    tied = [flop for flop in flops
            if (netlist.trace_back(flop.findITerm("SI").getNet()) or None) is not None
            and netlist.trace_back(flop.findITerm("SI").getNet()).getInst().getMaster().getName().startswith("TIE")]
    if len(tied) == len(flops):
        report.rule("scan chains", True, f"{len(flops)} scan flip-flops, not stitched yet")
        return
    names = {flop.getName() for flop in flops}
    visited = set()
    problems = []
    lengths = {}
    for clock, number in chains:
        entry = block.findBTerm(f"scan_in[{number}]") or next(
            (b for b in block.getBTerms() if netlist.plain_name(b) == f"scan_in[{number}]"), None)
        if entry is None or entry.getNet() is None:
            problems.append(f"scan_in[{number}] is missing or unconnected")
            continue
        step = next_in_chain(entry.getNet())
        chain = []
        while isinstance(step, odb.dbInst) and step.getName() not in visited and len(chain) <= len(flops):
            visited.add(step.getName())
            chain.append(step)
            step = next_in_chain(step.findITerm("QN").getNet())
        lengths[number] = (clock, len(chain))
        if not isinstance(step, set) or f"scan_out[{number}]" not in step:
            problems.append(f"chain {number} does not reach scan_out[{number}]")
        mixed = {clock_port(flop) for flop in chain} - {clock}
        if mixed:
            problems.append(f"chain {number} holds flops on {', '.join(sorted(str(c) for c in mixed))}")
        if chain:
            match = FIRST_STAGE.match(chain[-1].getName())
            if match and any(re.match(re.escape(match.group("scope")) + r"stage2(\$.*)?$", n) for n in names):
                problems.append(f"chain {number} ends on the synchronizer stage {chain[-1].getName()}")
    if len(visited) != len(flops):
        problems.append(f"{len(flops) - len(visited)} scan flops are on no chain")
    for clock in {clock for clock, _ in chains}:
        sizes = [length for c, length in lengths.values() if c == clock]
        if sizes and max(sizes) - min(sizes) > 1:
            problems.append(f"chains on {clock} differ in length ({min(sizes)} to {max(sizes)})")
    summary = ", ".join(f"{number}: {length}" for number, (_, length) in sorted(lengths.items()))
    report.rule("scan chains", not problems,
                f"lengths {summary}" + (f"; {problems[0]}" if problems else ""))


# TILE RULES
def check_tile(report, block, tile):
    core = box_um(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    # The floorplan records the cell area it was sized from, that of the
    # scan-swapped netlist, since repair changes the area afterwards.
    sized = odb.dbDoubleProperty.find(block, "sized_cell_area_um2")
    if sized is None:
        raise Unreadable("the database has no sized_cell_area_um2 from the floorplan")
    utilization = sized.getValue() / (width * height)
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in std_cells(block)) / block.getDbUnitsPerMicron() ** 2 / (width * height)
    target = need(tile, "utilization")
    tolerance = need(tile, "utilization_tolerance")
    report.rule("utilization", abs(utilization - target) <= tolerance + 1e-9,
                f"{100 * utilization:.2f}% of the core by the scan netlist, target "
                f"{100 * target:.0f} +/- {100 * tolerance:.0f} ({100 * placed:.1f}% placed with taps and repair)")
    aspect = width / height
    report.rule("aspect", abs(aspect / need(tile, "aspect") - 1) <= need(tile, "aspect_tolerance"),
                f"{width:.3f} x {height:.3f} um, {aspect:.3f} against {need(tile, 'aspect')} "
                f"+/- {100 * need(tile, 'aspect_tolerance'):.0f}% (long side north)")


# TOP RULES
def check_supplies(report, block, tiles):
    wrong_supply = []
    for inst in block.getInsts():
        expected = "VDD_RING" if inst.getName() in tiles else "VDD"
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            want = expected if kind == "POWER" else "VSS"
            if net is None or net.getName() != want:
                wrong_supply.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on "
                                    f"{net.getName() if net else 'nothing'}, not {want}")
    report.rule("supplies", not wrong_supply,
                ("tiles on VDD_RING, " if tiles else "") + "every cell on VDD and VSS" if not wrong_supply
                else f"{len(wrong_supply)} pins on the wrong supply, such as {wrong_supply[0]}")


def check_top(report, block, top):
    master = need(top, "tile_master")
    tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == master}
    wrong = []
    gaps = []
    for row, orientation in (("north", "R0"), ("south", "R180")):
        names = need(top, "tiles", row)
        for name in names:
            if name not in tiles:
                wrong.append(f"{name} missing")
            elif str(tiles[name].getOrient()) != orientation:
                wrong.append(f"{name} is {tiles[name].getOrient()}, not {orientation}")
        placed = [tiles[name] for name in names if name in tiles]
        boxes = [box_um(block, inst.getBBox()) for inst in placed]
        if any(b[0] >= c[0] for b, c in zip(boxes, boxes[1:])):
            wrong.append(f"{row} row is not in the order {' '.join(names)} from west to east")
        if len({round(b[1], 3) for b in boxes}) > 1:
            wrong.append(f"{row} row is not level")
        gaps.extend(c[0] - b[2] for b, c in zip(boxes, boxes[1:]))
    north_y = min(box_um(block, tiles[n].getBBox())[1] for n in need(top, "tiles", "north") if n in tiles)
    south_y = max(box_um(block, tiles[n].getBBox())[3] for n in need(top, "tiles", "south") if n in tiles)
    if north_y <= south_y:
        wrong.append("the north row is not above the south row")
    report.rule("tile orientation", not wrong,
                f"{len(tiles)} tiles" + (f"; {wrong[0]}" if wrong else ", north R0, south R180"))
    widest = max(gaps) if gaps else 0.0
    report.rule("channels", bool(gaps) and 0 < min(gaps) and widest <= need(top, "max_channel_um"),
                f"{len(gaps)} channels, {min(gaps):.3f} to {widest:.3f} um, at most {need(top, 'max_channel_um')}"
                if gaps else "no channel found")
    check_supplies(report, block, tiles)
    tile_nets = 0
    loaded = []
    for net in block.getNets():
        iterms = list(net.getITerms())
        tile_pins = [iterm for iterm in iterms if iterm.getInst().getName() in tiles]
        if net.isSpecial() or len(tile_pins) < 2 or not any(i.isOutputSignal() for i in tile_pins):
            continue
        tile_nets += 1
        if len(tile_pins) != len(iterms) or net.getBTerms():
            loaded.append(net.getName())
    report.rule("tile-to-tile nets", tile_nets > 0 and not loaded,
                f"{tile_nets} nets between tiles" + (f"; {len(loaded)} carry a top cell, such as {loaded[0]}"
                                                      if loaded else ", none carries a top cell"))
    astray = []
    for bterm in block.getBTerms():
        match = re.match(r"^agent(\d+)_", netlist.plain_name(bterm))
        if not match or f"u_tile_{match.group(1)}" not in tiles:
            continue
        tile = box_um(block, tiles[f"u_tile_{match.group(1)}"].getBBox())
        for pin in bterm.getBPins():
            box = box_um(block, pin.getBBox())
            if not (tile[0] <= box[0] and box[2] <= tile[2]):
                astray.append(netlist.plain_name(bterm))
    report.rule("agent pins", not astray,
                "every agent pin lies within its tile's width" if not astray
                else f"{len(astray)} outside their tile's width, such as {astray[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--settings", default=str(ROOT / "flow" / "floorplan.toml"))
    parser.add_argument("--limits")
    args = parser.parse_args()

    try:
        settings = read_toml(args.settings)
        section = need(settings, args.level)
        design = need(section, "design")
        limits = read_toml(args.limits or ROOT / "signoff" / f"{design}.limits.toml")
        top_layer = need(limits, "routing", "top_layer")
        top_supply_layer = need(limits, "routing", "top_supply_layer")
        if not Path(args.database).is_file():
            raise Unreadable(f"{args.database}: no such file")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            raise Unreadable(f"{args.database}: no design in the database")
        block = chip.getBlock()
        if block.getName() != design:
            raise Unreadable(f"{args.database} holds {block.getName()}, not {design}")
        report = Report()
        print(f"Floorplan check of {design} in {args.database}")
        if args.level == "tile":
            check_tile(report, block, section)
            check_supplies(report, block, {})
        else:
            check_top(report, block, section)
        check_pin_sides(report, block, need(section, "pins"))
        check_keepouts(report, block, section.get("macro_halo_um", 0.0))
        check_layers(report, block, top_layer, top_supply_layer)
        check_scan(report, block, [tuple(chain) for chain in need(section, "scan_chains")])
    except Unreadable as error:
        print(f"ERROR  cannot check: {error}")
        sys.exit(2)

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} rule(s) broken")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
