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


def enable_cone(net, seen):
    """Cells that drive a clamp enable net back to its registers, leaving out
    the shared test_mode port buffer."""
    source = netlist.driver(net)
    if source is None or netlist.trace_back(net) is None:
        return []
    inst = source.getInst()
    if inst.getName() in seen:
        return []
    seen.add(inst.getName())
    if netlist.is_flop(inst):
        return [inst]
    found = [inst]
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            found.extend(enable_cone(iterm.getNet(), seen))
    return found


def enable_group(block, clamps, prefix):
    """A clamp group's enable: its registers by name and the cells before the
    clamps' enable pins."""
    members = {inst for inst in block.getInsts() if inst.getName().replace("\\", "").startswith(prefix)}
    seen = set()
    for clamp in clamps:
        members.update(enable_cone(clamp.findITerm("B").getNet(), seen))
    if not any(netlist.is_flop(inst) for inst in members):
        raise SystemExit(f"no enable registers found under {prefix}")
    return members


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
        clamps = [inst for inst in members if inst.getMaster().getName().startswith("AND2")]
        members.update(enable_group(block, clamps, f"g_enable[{stop}].u_clamp_enable."))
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

    # HOME NODE
    # The home node stands in the home region, west of the gap between tiles
    # 0 and 7, which the L3 bus alone half fills. Its registers are fenced
    # there and pull its logic with them. The injection register that drives
    # stop 0, the clamps that a tile's ring output reaches at home (stop 7's
    # return and stop 0's ready) and the flops behind those clamps go with
    # them, so that every hop wire runs straight to its tile.
    # Every cell of the top is the home node's but the tiles, the fenced L3
    # stages with the inverters between them, the agent links, the clamps
    # beside the tiles' control pins, the tie cells, which stay beside the
    # pins they tie, and the tile clock gate, which drives the eight tile
    # clock pins and went 150 um from its tree when fenced here. The fence is
    # exclusive, so that the tree and repair buffers placed inside join it:
    # the legalizer keeps any other cell out of a fence of either kind. With only its
    # registers fenced, the global placer packed the home node's logic
    # against the fence in the spine and diverged (GPL-0305).
    elsewhere = {inst.getName() for inst in stage1 + stage2}
    for flop in stage1 + stage2:
        elsewhere.update(inst.getName() for inst in netlist.repeaters_back(netlist.data_input(flop).getNet()))
        for iterm in flop.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                elsewhere.update(inst.getName() for inst in netlist.repeaters_forward(iterm.getNet()))
    for group in block.getGroups():
        elsewhere.update(inst.getName() for inst in group.getInsts())
    members = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if (inst.getName() in elsewhere or master.isBlock() or inst.isFixed()
                or master.getName().startswith(("TIEHI", "TIELO", "TAPCELL", "ICG"))
                or (master.getName().startswith("AND2") and netlist.plain_inst_name(inst).startswith("g_stop"))):
            continue
        members[inst.getName()] = inst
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
                    members[clamp.getName()] = clamp
            else:
                source = netlist.trace_back(iterm.getNet())
                if source is not None and netlist.is_flop(source.getInst()):
                    members[source.getInst().getName()] = source.getInst()
    box = (geometry.west_column[0], geometry.core_ly, geometry.west_column[1], geometry.core_uy)
    make_fence(block, "home", box, [members[name] for name in sorted(members)], um)

    odb.write_db(db, output_db)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
