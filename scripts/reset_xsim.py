"""Four-state reset simulation of the top netlist with its tile netlists.

Usage: scripts/reset_xsim.py [--netlist FILE] [--tile-netlist FILE] [--force FILE] [--work DIR]

Every flip-flop starts unknown. rst_n and cfg_rst_n are asserted for 30 clk
cycles with ring_power_good high, then released for 80 cycles. From the
fourth edge of reset on, no control output (ingress_ready, completion_valid,
agent<s>_inv_valid, cfg_ack) may be unknown at an edge of its clock. A force
file holds one "net value" a line, relative to the top instance, and is for
showing that the check fails. Exit status 0 on a pass, 1 on a miss, 2 when
the check cannot run.
"""

import argparse
import re
import sys
from pathlib import Path

import gate_sim

SCRIPTS = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--force")
    parser.add_argument("--work")
    args = parser.parse_args()

    netlist = Path(args.netlist or gate_sim.default_netlist("ivh_top"))
    tile_netlist = Path(args.tile_netlist or gate_sim.default_netlist("ivh_tile"))
    work = Path(args.work or gate_sim.work_dir("reset_xsim"))
    try:
        work.mkdir(parents=True, exist_ok=True)
        gate_sim.write_forces(work / "forces.vh", args.force)
        models = gate_sim.write_models([netlist, tile_netlist], work / "cell_models.v")
        output = gate_sim.compile_and_run(models + [netlist, tile_netlist, SCRIPTS / "reset_xsim_tb.v"],
                                          "reset_xsim_tb", work, includes=[SCRIPTS, work], log_name="reset")
    except gate_sim.SimError as error:
        gate_sim.fail("reset_xsim", error)

    print(f"Four-state reset of ivh_top ({netlist}, tiles {tile_netlist})")
    if args.force:
        print(f"note: nets forced from {args.force}")
    figures = {}
    for line in output.splitlines():
        if line.startswith(("UNKNOWN", "FINAL", "RELEASE")):
            print(line)
        match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
            print(line.strip())
    if set(figures) != {"reset_unknown_samples", "reset_checked_edges"} or figures["reset_checked_edges"] == 0:
        gate_sim.fail("reset_xsim", f"the simulation gave no result, see {work / 'reset.log'}")
    passed = figures["reset_unknown_samples"] == 0
    print("PASSED: no control output unknown after reset" if passed else
          f"FAILED: {figures['reset_unknown_samples']} unknown samples of control outputs")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
