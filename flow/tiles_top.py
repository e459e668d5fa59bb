"""Tiles of ivh_top and the fences of the cells whose place the data flow fixes.

Usage: openroad -python -exit flow/tiles_top.py INPUT.odb OUTPUT.odb
"""

import re
import sys

import odb

import netlist
import settings
from top_geometry import TopGeometry

L3_FENCE_WIDTH_UM = 16.2     # 272 scan flops at under 40% of a spine slice
HOME_RING_WIDTH_UM = 21.6    # the spine's west end


def make_fence(block, name, box, members, um, kind="EXCLUSIVE"):
    region = odb.dbRegion.create(block, name)
    region.setRegionType(kind)
    odb.dbBox.create(region, *(round(value * um) for value in box))
    group = odb.dbGroup.create(region, name)
    for inst in members:
        group.addInst(inst)
    print(f"{kind.lower()} fence {name}: {len(members)} cells in "
          + " ".join(f"{value:.3f}" for value in box))
    return region


def main(input_db, output_db):
    config = settings.load()
    db = odb.dbDatabase.create()
    odb.read_db(db, input_db)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    master = db.findMaster(config["top"]["tile_master"])
    geometry = TopGeometry(master.getWidth() / um, master.getHeight() / um, config)

    # TILES
    for name, x, y, orientation in geometry.tiles():
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != master.getName():
            raise SystemExit(f"{name} is not an instance of {master.getName()}")
        inst.setOrient(orientation)
        inst.setLocation(round(x * um), round(y * um))
        inst.setPlacementStatus("FIRM")
        print(f"{name} {orientation} at {x:.3f} {y:.3f}")

    # AGENT-LINK CLAMPS, IN THE STRIP BESIDE EACH TILE
    # The strip takes each link's clamp and any buffer between the port and
    # the tile, so that nothing of the link is left outside it. The fence is
    # exclusive; the L3 and home ring fences in the spine are inclusive.
    for name, _, _, orientation in geometry.tiles():
        stop = int(re.search(r"(\d+)$", name).group(1))
        tile = block.findInst(name).getBBox()
        strip = geometry.north_strip if orientation == "R0" else geometry.south_strip
        members = set()
        for bterm in block.getBTerms():
            if not netlist.plain_name(bterm).startswith(f"agent{stop}_"):
                continue
            if bterm.getIoType() == "OUTPUT":
                members.update(netlist.repeaters_back(bterm.getNet()))
                clamp = netlist.trace_back(bterm.getNet())
                if clamp is None or clamp.getInst().getMaster().isBlock():
                    raise SystemExit(f"{netlist.plain_name(bterm)} has no clamp")
                members.add(clamp.getInst())
            else:
                members.update(netlist.repeaters_forward(bterm.getNet()))
        make_fence(block, f"agent_link_{stop}", (tile.xMin() / um, strip[0], tile.xMax() / um, strip[1]),
                   sorted(members, key=lambda inst: inst.getName()), um)

    # L3 REGISTER STAGES
    # Each edge segment has 417 ps and the middle one a full cycle, so the
    # stages stand at the quarter points, where the three segments have about
    # the same time for each um of wire.
    stage2 = []
    for bterm in block.getBTerms():
        if netlist.plain_name(bterm).startswith("l3_out_data"):
            driver = netlist.trace_back(bterm.getNet())
            if driver is None or not netlist.is_flop(driver.getInst()):
                raise SystemExit(f"{netlist.plain_name(bterm)} is not driven by a flop")
            stage2.append(driver.getInst())
    stage1 = []
    for flop in stage2:
        driver = netlist.trace_back(netlist.data_input(flop).getNet())
        if driver is None or not netlist.is_flop(driver.getInst()):
            raise SystemExit(f"{flop.getName()} is not fed by a flop")
        stage1.append(driver.getInst())
    for name, flops, fraction in (("l3_stage1", stage1, 0.25), ("l3_stage2", stage2, 0.75)):
        centre = geometry.site * round(fraction * geometry.die_width / geometry.site)
        box = (centre - L3_FENCE_WIDTH_UM / 2, geometry.spine[0], centre + L3_FENCE_WIDTH_UM / 2, geometry.spine[1])
        make_fence(block, name, box, flops, um, "INCLUSIVE")

    # HOME RING ENDS
    # The injection register that drives stop 0, the clamps that a tile's
    # ring output reaches at home (stop 7's return and stop 0's ready) and
    # the flops behind those clamps, in the spine's west end beside the ring
    # pins of stops 0 and 7.
    members = set()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("ring_") or iterm.getNet() is None:
                continue
            if iterm.isOutputSignal():
                for load in netlist.trace_forward(iterm.getNet()):
                    clamp = load.getInst()
                    if clamp.getMaster().isBlock():
                        continue
                    members.add(clamp)
                    output = netlist.signal_output(clamp)
                    for behind in netlist.trace_forward(output.getNet() if output else None):
                        if netlist.is_flop(behind.getInst()):
                            members.add(behind.getInst())
            else:
                source = netlist.trace_back(iterm.getNet())
                if source is not None and netlist.is_flop(source.getInst()):
                    members.add(source.getInst())
    box = (geometry.west_column[0], geometry.spine[0],
           geometry.west_column[0] + HOME_RING_WIDTH_UM, geometry.spine[1])
    make_fence(block, "home_ring", box, sorted(members, key=lambda inst: inst.getName()), um, "INCLUSIVE")

    odb.write_db(db, output_db)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
