"""Four-state power-cycle simulation of the final netlists in Icarus.

Usage: scripts/power_cycle_xsim.py [--netlist FILE] [--tile-netlist FILE] [--x-delay CYCLES]
       [--force FILE] [--seed N] [--work DIR]

The run goes through traffic, a planned power-down (isolate written in
mid-traffic, drain, clamps closed, rail off), ring-off traffic, power-up with
the tiles held in reset until ring_power_good is back, traffic, a rail loss in
mid-traffic and the rail's return. From x-delay cycles (8, the integration
rule) after ring_power_good falls until the rail is back in range, every
output port of every tile instance is forced unknown, and every tile
flip-flop is set unknown when the rail leaves its range. A force file holds
one "net value" a line, relative to the top instance, and is for showing that
the check fails. Exit status 0 on a pass, 1 on a miss, 2 when the check
cannot run.
"""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

import gate_sim

SCRIPTS = Path(__file__).resolve().parent
TILE_INSTANCE = re.compile(r"^\s*ivh_tile\s+(u_tile_(\d+))\s*\(", re.M)
TILE_CONTROLS = ("agent_inv_valid", "ring_out_valid", "ring_in_ready", "ack_error", "ack_timeout")
ZERO_FIGURES = ("power_cycle_unknown_samples", "power_cycle_lost_invalidations", "power_cycle_early_completions",
                "power_cycle_syncs_incomplete", "power_cycle_tile_unknown_after_reset", "power_cycle_errors")
NONZERO_FIGURES = ("power_cycle_invalidations", "power_cycle_syncs", "power_cycle_samples",
                   "power_cycle_rail_off_samples", "power_cycle_strict_syncs_checked",
                   "power_cycle_ring_off_syncs_checked", "power_cycle_tile_reset_edges_min")
QUIET_POINTS = 5
POWER_UPS = 2


def tile_flops(tile_text):
    """Instance names of the tile's flip-flops, as the models written by gate_sim name their state."""
    start = tile_text.find("module ivh_tile")
    body = tile_text[start:tile_text.find("endmodule", start)]
    flops = []
    for cell, name in gate_sim.INSTANCE.findall(body):
        match = gate_sim.CELL.match(cell)
        if match and gate_sim.FLOP.match(match.group("base")):
            flops.append(f"{name} " if name.startswith("\\") else name)
    return flops


def tile_hooks(top_text, tile_text, tile_ports):
    instances = sorted(TILE_INSTANCE.findall(top_text), key=lambda found: int(found[1]))
    if [int(number) for _, number in instances] != list(range(8)):
        raise gate_sim.SimError(f"the top netlist has tile instances {[name for name, _ in instances]}, "
                                "not u_tile_0 to u_tile_7")
    for port in TILE_CONTROLS + ("tile_reset", "clk"):
        if port not in tile_ports:
            raise gate_sim.SimError(f"the tile netlist has no port {port}")
    flops = tile_flops(tile_text)
    if not flops:
        raise gate_sim.SimError("the tile netlist holds no flip-flop that gate_sim models")
    names = [name for name, _ in instances]
    outputs = [(port, gate_sim.width(tile_ports, port)) for port, (direction, _, _) in tile_ports.items()
               if direction == "output"]

    def pins(port):
        return "{" + ", ".join(f"dut.{name}.{port}" for name in reversed(names)) + "}"

    lines = [f"  wire [7:0] tile_reset_pins = {pins('tile_reset')};",
             f"  wire [7:0] tile_clock_pins = {pins('clk')};",
             f"  wire [7:0] tile_inv_valid_pins = {pins('agent_inv_valid')};",
             f"  wire [{len(TILE_CONTROLS) - 1}:0] tile_controls [0:7];"]
    for number, name in enumerate(names):
        controls = ", ".join(f"dut.{name}.{port}" for port in TILE_CONTROLS)
        lines.append(f"  assign tile_controls[{number}] = {{{controls}}};")
    lines += ["", "  task force_tiles;", "    begin"]
    lines += [f"      force dut.{name}.{port} = {{{bits}{{1'bx}}}};" for name in names for port, bits in outputs]
    lines += ["    end", "  endtask", "", "  task release_tiles;", "    begin"]
    lines += [f"      release dut.{name}.{port};" for name in names for port, _ in outputs]
    lines += ["    end", "  endtask", "", "  task scramble_tiles;", "    begin"]
    lines += [f"      dut.{name}.{flop}.state = 1'bx;" for name in names for flop in flops]
    lines += ["    end", "  endtask", ""]
    return "\n".join(lines), len(flops)


def provenance(paths):
    try:
        head = subprocess.run(["git", "-C", str(gate_sim.ROOT), "rev-parse", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(gate_sim.ROOT), "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise gate_sim.SimError(f"git cannot name the checkout's commit: {error}")
    lines = [f"checkout commit {head}" + (" (tracked files modified)" if dirty else "")]
    for path in paths:
        lines.append(f"sha256 {hashlib.sha256(Path(path).read_bytes()).hexdigest()} {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--x-delay", type=int, default=8)
    parser.add_argument("--force")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work")
    args = parser.parse_args()

    netlist = Path(args.netlist or gate_sim.default_netlist("ivh_top"))
    tile_netlist = Path(args.tile_netlist or gate_sim.default_netlist("ivh_tile"))
    work = Path(args.work or gate_sim.work_dir("power_cycle_xsim"))
    try:
        work.mkdir(parents=True, exist_ok=True)
        top_text = gate_sim.read_text(netlist)
        tile_text = gate_sim.read_text(tile_netlist)
        sources = provenance([netlist, tile_netlist])
        tile_ports = gate_sim.module_ports(tile_text, "ivh_tile")
        hooks, flop_count = tile_hooks(top_text, tile_text, tile_ports)
        (work / "tile_hooks.vh").write_text(hooks)
        gate_sim.write_forces(work / "forces.vh", args.force)
        models = gate_sim.write_models([netlist, tile_netlist], work / "cell_models.v")
        output = gate_sim.compile_and_run(models + [netlist, tile_netlist, SCRIPTS / "power_cycle_tb.v"],
                                          "power_cycle_tb", work, includes=[SCRIPTS, work],
                                          plusargs=[f"+x_delay={args.x_delay}", f"+seed={args.seed}"],
                                          log_name="power_cycle")
    except gate_sim.SimError as error:
        gate_sim.fail("power_cycle_xsim", error)

    print(f"Four-state power cycle of ivh_top ({netlist}, tiles {tile_netlist})")
    for line in sources:
        print(line)
    print(f"{flop_count} flip-flops a tile set unknown at each loss of the rail")
    if args.x_delay != 8:
        print(f"note: tile outputs forced unknown {args.x_delay} cycles after ring_power_good falls, not 8")
    if args.force:
        print(f"note: nets forced from {args.force}")
    figures = {}
    for line in output.splitlines():
        if line.startswith(("PHASE", "RAIL", "QUIET", "STATUS", "DRAIN", "STOP", "ERROR", "UNKNOWN", "EARLY")):
            print(line)
        match = re.match(r"^FIGURE (\S+) (-?\d+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
            print(line.strip())
    expected = ZERO_FIGURES + NONZERO_FIGURES + ("power_cycle_quiet_points", "power_cycle_power_ups")
    missing = [name for name in expected if name not in figures]
    if missing:
        gate_sim.fail("power_cycle_xsim", f"the simulation gave no {missing[0]}, see {work / 'power_cycle.log'}")
    misses = [name for name in ZERO_FIGURES if figures[name] != 0]
    misses += [name for name in NONZERO_FIGURES if figures[name] <= 0]
    if figures["power_cycle_quiet_points"] != QUIET_POINTS:
        misses.append("power_cycle_quiet_points")
    if figures["power_cycle_power_ups"] != POWER_UPS:
        misses.append("power_cycle_power_ups")
    print(f"FAILED: {', '.join(misses)}" if misses else
          "PASSED: no always-on output unknown, no invalidation lost or completed early, every sync completed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
