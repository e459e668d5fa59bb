"""Four-state power-cycle simulation of the final netlists in Icarus.

Usage: scripts/power_cycle_xsim.py [--netlist FILE] [--tile-netlist FILE] [--x-delay CYCLES]
       [--seed N] [--work DIR]

The run goes through traffic, isolate and drain to OFF, ring-off traffic,
power-up, and a rail loss with traffic and a token on the ring. While the
rail is down, every output port of every tile instance is forced unknown
from x-delay cycles (8, the integration rule) after ring_power_good falls.
Exit status 0 on a pass, 1 on a miss, 2 when the check cannot run.
"""

import argparse
import re
import sys
from pathlib import Path

import gate_sim

SCRIPTS = Path(__file__).resolve().parent
TILE_INSTANCE = re.compile(r"^\s*ivh_tile\s+(u_tile_\d+)\s*\(", re.M)
ZERO_FIGURES = ("power_cycle_unknown_samples", "power_cycle_lost_invalidations", "power_cycle_syncs_incomplete",
                "power_cycle_errors")
QUIET_POINTS = 4


def tile_forces(top_text, tile_ports):
    instances = sorted(TILE_INSTANCE.findall(top_text))
    if len(instances) != 8:
        raise gate_sim.SimError(f"the top netlist has {len(instances)} tile instances, not 8")
    outputs = [(port, gate_sim.width(tile_ports, port)) for port, (direction, _, _) in tile_ports.items()
               if direction == "output"]
    force = []
    release = []
    for instance in instances:
        for port, bits in outputs:
            force.append(f"      force dut.{instance}.{port} = {{{bits}{{1'bx}}}};")
            release.append(f"      release dut.{instance}.{port};")
    return "\n".join(["  task force_tiles;", "    begin", *force, "    end", "  endtask", "",
                      "  task release_tiles;", "    begin", *release, "    end", "  endtask", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--x-delay", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work")
    args = parser.parse_args()

    netlist = Path(args.netlist or gate_sim.default_netlist("ivh_top"))
    tile_netlist = Path(args.tile_netlist or gate_sim.default_netlist("ivh_tile"))
    work = Path(args.work or gate_sim.work_dir("power_cycle_xsim"))
    try:
        work.mkdir(parents=True, exist_ok=True)
        tile_ports = gate_sim.module_ports(gate_sim.read_text(tile_netlist), "ivh_tile")
        (work / "tile_forces.vh").write_text(tile_forces(gate_sim.read_text(netlist), tile_ports))
        models = gate_sim.write_models([netlist, tile_netlist], work / "cell_models.v")
        output = gate_sim.compile_and_run(models + [netlist, tile_netlist, SCRIPTS / "power_cycle_tb.v"],
                                          "power_cycle_tb", work, includes=[SCRIPTS, work],
                                          plusargs=[f"+x_delay={args.x_delay}", f"+seed={args.seed}"],
                                          log_name="power_cycle")
    except gate_sim.SimError as error:
        gate_sim.fail("power_cycle_xsim", error)

    print(f"Four-state power cycle of ivh_top ({netlist}, tiles {tile_netlist})")
    if args.x_delay != 8:
        print(f"note: tile outputs forced unknown {args.x_delay} cycles after the rail falls, not 8")
    figures = {}
    for line in output.splitlines():
        if line.startswith(("PHASE", "RAIL", "QUIET", "ERROR", "UNKNOWN")):
            print(line)
        match = re.match(r"^FIGURE (\S+) (-?\d+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
            print(line.strip())
    missing = [name for name in ZERO_FIGURES + ("power_cycle_quiet_points",) if name not in figures]
    if missing:
        gate_sim.fail("power_cycle_xsim", f"the simulation gave no {missing[0]}, see {work / 'power_cycle.log'}")
    misses = [name for name in ZERO_FIGURES if figures[name] != 0]
    if figures["power_cycle_quiet_points"] != QUIET_POINTS:
        misses.append("power_cycle_quiet_points")
    print(f"FAILED: {', '.join(misses)}" if misses else
          "PASSED: no always-on output unknown, no invalidation lost, every sync completed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
