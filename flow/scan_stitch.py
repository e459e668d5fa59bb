"""Stitch the scan flip-flops of one level into chains by location.

Run after global placement as:
openroad -python -exit flow/scan_stitch.py INPUT.odb OUTPUT.odb [--report FILE]
The report goes to reports/scan_chains.txt beside OUTPUT unless named.
"""

import argparse
import math
import re
import sys
from pathlib import Path

import odb

# Chains of each level: (clock port, chain number). Chain k runs from
# scan_in[k] to scan_out[k]. The tiles' chains are stitched in the tile.
CHAINS = {
    "ivh_tile": [("clk", 0), ("clk", 1)],
    "ivh_top": [("clk", 16), ("clk", 17), ("cfg_clk", 18)],
}

SCAN_FLOP = re.compile(r"^SDFH")
TIE_NAME = "scan_tie_low"
BUFFER_CELL = "BUFx2_ASAP7_75t_L"

# First stage of ivh_sync2 and ivh_reset_sync. Synthesis renames the second
# stage after the synchronizer's output, so it is found by its connection.
# A first stage may pass its scan output only to its own second stage.
FIRST_STAGE = re.compile(r"^(?P<scope>(.*\.)?)stage1(\$.*)?$")


def fail(message):
    sys.exit(f"scan_stitch: {message}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(flop):
    """The clock port that reaches a flip-flop, through clock gates and buffers."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            break
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif name.startswith(("BUF", "INV", "HB", "CKINV")):
            net = inst.getFirstInput().getNet()
        else:
            break
    fail(f"no clock port found for {flop.getName()}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def port_centre(port):
    for pin in port.getBPins():
        box = pin.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    return None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def serpentine(flops):
    """Order flip-flops in bands across the shorter side, alternating direction."""
    points = {flop.getName(): centre(flop) for flop in flops}
    xs = [x for x, _ in points.values()]
    ys = [y for _, y in points.values()]
    width = max(max(xs) - min(xs), 1)
    height = max(max(ys) - min(ys), 1)
    bands = max(1, round(math.sqrt(len(flops) * height / width)))
    band_height = height / bands

    def key(flop):
        x, y = points[flop.getName()]
        band = min(int((y - min(ys)) / band_height), bands - 1)
        return (band, x if band % 2 == 0 else -x)

    return sorted(flops, key=key)


def split(order, count):
    """Cut an order into count runs whose lengths differ by at most one."""
    runs = []
    start = 0
    for index in range(count):
        length = len(order) // count + (1 if index < len(order) % count else 0)
        runs.append(order[start:start + length])
        start += length
    return runs


def is_first_stage(flop):
    return FIRST_STAGE.match(flop.getName()) is not None


def second_stage(flop, members):
    """The flip-flop whose D the first stage reaches through a few gates.

    A first stage has no other functional load, but its second stage's D
    may come through the synchronous reset gate.
    """
    pending = [(flop.findITerm("QN").getNet(), 0)]
    seen = set()
    while pending:
        net, depth = pending.pop(0)
        if net is None or net.getId() in seen or depth > 3:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in members:
                if iterm.getMTerm().getName() == "D":
                    return inst
            elif not inst.getMaster().isBlock() and inst.getFirstOutput() is not None:
                pending.append((inst.getFirstOutput().getNet(), depth + 1))
    return None


def pair_stages(order, members):
    """Put each synchronizer's second stage right behind its first stage.

    The first stage's scan output then reaches only its own second stage,
    and no chain can end on a first stage.
    """
    seconds = {}
    for flop in order:
        if is_first_stage(flop):
            second = second_stage(flop, members)
            if second is not None and second.getName() != flop.getName():
                seconds[flop.getName()] = second
    following = {second.getName() for second in seconds.values()}
    paired = []
    for flop in order:
        if flop.getName() in following:
            continue
        paired.append(flop)
        if flop.getName() in seconds:
            paired.append(seconds[flop.getName()])
    return paired


def cut_runs(order, count):
    """Split an order into runs as split() does, without cutting a stage pair."""
    runs = split(order, count)
    for index in range(len(runs) - 1):
        if runs[index] and is_first_stage(runs[index][-1]):
            runs[index + 1].insert(0, runs[index].pop())
    return runs


def end_off_first_stage(chain):
    """Move the last flip-flop that is no first stage to the end of the chain."""
    for index in range(len(chain) - 1, -1, -1):
        if not is_first_stage(chain[index]):
            chain.append(chain.pop(index))
            return chain
    fail("a chain holds only synchronizer first stages")


def output_net(block, flop):
    iterm = flop.findITerm("QN")
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet.create(block, f"{flop.getName()}_scan"))
    return iterm.getNet()


def port_net(block, name):
    port = block.findBTerm(name)
    if port is None:
        fail(f"port {name} is missing")
    if port.getNet() is None:
        port.connect(odb.dbNet.create(block, name))
    return port.getNet()


def drive_scan_out(db, block, name, source, near):
    """Drive a scan output port from the chain's last flip-flop through a buffer."""
    net = port_net(block, name)
    if any(iterm.isInputSignal() for iterm in net.getITerms()):
        fail(f"{name} shares its net with other loads")
    old = driver(net)
    if old is not None:
        inst = old.getInst()
        if not inst.getMaster().getName().startswith(("TIE", "BUF")):
            fail(f"{name} is driven by {inst.getName()}, which is no tie or buffer")
        odb.dbInst.destroy(inst)
    buffer = odb.dbInst.create(block, db.findMaster(BUFFER_CELL), f"{name.replace('[', '_').rstrip(']')}_buffer")
    buffer.findITerm("A").connect(source)
    buffer.findITerm("Y").connect(net)
    buffer.setLocation(int(near[0]), int(near[1]))
    buffer.setPlacementStatus("PLACED")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--report")
    args = parser.parse_args()
    report = Path(args.report or Path(args.output).parent / "reports" / "scan_chains.txt")

    db = odb.read_db(odb.dbDatabase.create(), args.input)
    block = db.getChip().getBlock()
    level = block.getName()
    if level not in CHAINS:
        fail(f"no chains are defined for {level}")

    # FLIP-FLOPS BY CLOCK
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    unplaced = [flop.getName() for flop in flops if not flop.isPlaced()]
    if not flops:
        fail("no scan flip-flop found, so the swap has not run")
    if unplaced:
        fail(f"{len(unplaced)} scan flip-flops are not placed, such as {unplaced[0]}")
    names = {flop.getName() for flop in flops}
    by_clock = {}
    for flop in flops:
        by_clock.setdefault(clock_port(flop), []).append(flop)
    chained = {clock for clock, _ in CHAINS[level]}
    if set(by_clock) - chained:
        fail(f"flip-flops on {', '.join(sorted(set(by_clock) - chained))} have no chain")

    # CHAINS
    chains = {}
    for clock in sorted(chained):
        numbers = [number for chain_clock, number in CHAINS[level] if chain_clock == clock]
        members = by_clock.get(clock, [])
        if len(members) < len(numbers):
            fail(f"{len(members)} flip-flops on {clock} cannot fill {len(numbers)} chains")
        runs = cut_runs(pair_stages(serpentine(members), names), len(numbers))
        for number, run in zip(numbers, runs):
            entry = port_centre(block.findBTerm(f"scan_in[{number}]"))
            if entry is not None and distance(centre(run[-1]), entry) < distance(centre(run[0]), entry):
                run.reverse()
            run = pair_stages(run, {flop.getName() for flop in run})
            if is_first_stage(run[-1]):
                run = end_off_first_stage(run)
            chains[number] = (clock, run)

    # STITCHING
    tie_net = block.findNet(TIE_NAME)
    for number, (clock, chain) in sorted(chains.items()):
        previous = port_net(block, f"scan_in[{number}]")
        for flop in chain:
            scan_in = flop.findITerm("SI")
            scan_in.disconnect()
            scan_in.connect(previous)
            previous = output_net(block, flop)
        drive_scan_out(db, block, f"scan_out[{number}]", previous, centre(chain[-1]))

    if tie_net is not None:
        loads = [iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]
        if loads:
            fail(f"{len(loads)} pins are still tied low, such as {loads[0].getInst().getName()}")
        tie = block.findInst(TIE_NAME)
        if tie is not None:
            odb.dbInst.destroy(tie)
        odb.dbNet.destroy(tie_net)

    # REPORT
    lines = [f"Scan chains of {level}", ""]
    lines.append(f"{'chain':<6} {'clock':<8} {'length':>6} {'wire_um':>8}  {'polarity':<13} first / last")
    for number, (clock, chain) in sorted(chains.items()):
        wire = sum(distance(centre(a), centre(b)) for a, b in zip(chain, chain[1:]))
        wire_um = wire / block.getDbUnitsPerMicron()
        polarity = "inverting" if len(chain) % 2 else "non-inverting"
        lines.append(f"{number:<6} {clock:<8} {len(chain):>6} {wire_um:>8.0f}  {polarity:<13} "
                     f"{chain[0].getName()} / {chain[-1].getName()}")
    lines.append("")
    lines.append("Every scan flip-flop inverts (SI to QN), so a chain of odd length inverts.")
    report.parent.mkdir(parents=True, exist_ok=True)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()
