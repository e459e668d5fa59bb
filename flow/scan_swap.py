"""Swap every DFFHQN flip-flop for the scan flip-flop of the same drive and Vt.

Run as: openroad -python -exit flow/scan_swap.py INPUT.odb OUTPUT.odb
"""

import argparse
import re
import sys

import odb

FLOP = re.compile(r"^DFFHQN(x\d+)_ASAP7_75t_(\w+)$")
TIE_CELL = "TIELOx1_ASAP7_75t_L"
TIE_NAME = "scan_tie_low"


def scan_master(db, master):
    match = FLOP.match(master.getName())
    if not match:
        return None
    name = f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"scan_swap: no scan flip-flop {name} for {master.getName()}")
    return found


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--scan-enable", default="scan_enable", help="port that drives SE")
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.input)
    block = db.getChip().getBlock()

    # SCAN ENABLE
    enable_port = block.findBTerm(args.scan_enable)
    if enable_port is None or enable_port.getNet() is None:
        sys.exit(f"scan_swap: port {args.scan_enable} is missing or unconnected")
    enable = enable_port.getNet()

    # The scan inputs are tied low until the chains are stitched after
    # global placement.
    tie_net = block.findNet(TIE_NAME) or odb.dbNet.create(block, TIE_NAME)
    tie = block.findInst(TIE_NAME)
    if tie is None:
        tie = odb.dbInst.create(block, db.findMaster(TIE_CELL), TIE_NAME)
        tie.findITerm("L").connect(tie_net)

    # FLIP-FLOPS
    swapped = {}
    for inst in list(block.getInsts()):
        master = scan_master(db, inst.getMaster())
        if master is None:
            continue
        name = inst.getName()
        nets = {pin: pin_net(inst, pin) for pin in ("CLK", "D", "QN")}
        if nets["CLK"] is None or nets["D"] is None:
            sys.exit(f"scan_swap: {name} has no clock or data net")
        placed = inst.isPlaced()
        location = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()

        odb.dbInst.destroy(inst)
        scan = odb.dbInst.create(block, master, name)
        for pin, net in nets.items():
            if net is not None:
                scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(enable)
        scan.findITerm("SI").connect(tie_net)
        if placed:
            scan.setOrient(orient)
            scan.setLocation(*location)
            scan.setPlacementStatus(status)
        swapped[master.getName()] = swapped.get(master.getName(), 0) + 1

    if not swapped:
        sys.exit("scan_swap: no DFFHQN flip-flop found")

    # CLOCK GATES
    # The RTL already ties every clock gate's test enable to scan_enable.
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    loose = [gate.getName() for gate in gates if pin_net(gate, "SE") != enable]
    if loose:
        sys.exit(f"scan_swap: clock gates without scan_enable on SE: {', '.join(loose[:5])}")

    for name, count in sorted(swapped.items()):
        print(f"scan_swap: {count} {name}")
    print(f"scan_swap: {sum(swapped.values())} flip-flops, {len(gates)} clock gates on {args.scan_enable}")
    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()
