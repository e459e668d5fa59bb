"""Shift a pattern through every scan chain of one level's netlist in Icarus.

Usage: scripts/scan_shift_sim.py --level tile|top [--netlist FILE] [--chains FILE]
       [--tile-netlist FILE] [--tile-chains FILE] [--work DIR]

The top's tiles are stood in for by a model whose chains have the lengths
and polarity of the tile's report, so the top run covers the top's own
chains and the wiring of the tile chains through the clamps. Exit status 0
when every chain passes, 1 when one fails, 2 when the check cannot run.
"""

import argparse
import random
import re
import sys
from pathlib import Path

import gate_sim

CHAIN_LINE = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+\d+\s+(inverting|non-inverting)\b")
EXTRA_CYCLES = 96
HALF_PERIOD_NS = 5


def read_chains(path):
    chains = {}
    for line in gate_sim.read_text(path).splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            number, clock, length, polarity = match.groups()
            chains[int(number)] = (clock, int(length), polarity == "inverting")
    if not chains:
        raise gate_sim.SimError(f"no chain found in {path}")
    return chains


def tile_stub(ports, chains):
    """A tile whose outputs are 0 but for its scan outputs, each a shift register."""
    lines = ["`timescale 1ns/1ps", f"module ivh_tile ({', '.join(ports)});"]
    lines.append(gate_sim.port_list(ports))
    for port, (direction, _, _) in ports.items():
        if direction == "output" and port != "scan_out":
            lines.append(f"  assign {port} = 0;")
    for number, (_, length, _) in sorted(chains.items()):
        # Every stage inverts, as the scan flip-flop does.
        lines.append(f"  reg [{length - 1}:0] chain_{number};")
        lines.append(f"  always @(posedge clk) if (scan_enable) chain_{number} <= "
                     f"#{gate_sim.CLOCK_TO_OUTPUT_NS} ~{{chain_{number}[{max(length - 2, 0)}:0], scan_in[{number}]}};"
                     if length > 1 else
                     f"  always @(posedge clk) if (scan_enable) chain_{number} <= "
                     f"#{gate_sim.CLOCK_TO_OUTPUT_NS} ~scan_in[{number}];")
        lines.append(f"  assign scan_out[{number}] = chain_{number}[{length - 1}];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bench(design, ports, chains, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_tb;", gate_sim.declare(ports)]
    for number in chains:
        lines.append(f"  reg [0:{cycles - 1}] pattern_{number} = {cycles}'b{patterns[number]};")
        lines.append(f"  reg [8*{cycles + 1}-1:0] trace_{number};")
    lines.append(f"  {design} dut (\n{gate_sim.connect(ports)}\n  );")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    for port, (direction, _, _) in ports.items():
        if direction == "input":
            lines.append(f"    {port} = 0;")
    controls = {"test_mode": 1, "scan_enable": 1, "rst_n": 1, "cfg_rst_n": 1, "ring_power_good": 1}
    for port, value in controls.items():
        if port in ports:
            lines.append(f"    {port} = {value};")
    clocks = [clock for clock in ("clk", "cfg_clk") if clock in ports]
    lines.append("    for (cycle = 0; cycle <= %d; cycle = cycle + 1) begin" % cycles)
    # Sample half a period after the previous edge, then drive the next bit.
    for number in chains:
        lines.append(f"      trace_{number} = {{trace_{number}[8*{cycles}-1:0], "
                     f"scan_out[{number}] === 1'b1 ? \"1\" : scan_out[{number}] === 1'b0 ? \"0\" : \"x\"}};")
        lines.append(f"      if (cycle < {cycles}) scan_in[{number}] = pattern_{number}[cycle];")
    lines.append(f"      #{HALF_PERIOD_NS};")
    lines.append("      " + " ".join(f"{clock} = 1;" for clock in clocks))
    lines.append(f"      #{HALF_PERIOD_NS};")
    lines.append("      " + " ".join(f"{clock} = 0;" for clock in clocks))
    lines.append("    end")
    for number in chains:
        lines.append(f"    $display(\"TRACE {number} %0s\", trace_{number});")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(line for line in lines if line) + "\n"


def judge(length, inverting, pattern, trace):
    """Latency and polarity at which the chain's output follows its input."""
    latency = None
    seen_inverting = None
    for delay in range(1, len(pattern)):
        for invert in (False, True):
            if all(trace[step] == str(int(pattern[step - delay]) ^ invert) for step in range(delay, len(trace))):
                latency, seen_inverting = delay, invert
                break
        if latency is not None:
            break
    early_known = sum(1 for step in range(min(length, len(trace))) if trace[step] != "x")
    passed = latency == length and seen_inverting == inverting and early_known == 0
    return passed, latency, seen_inverting, early_known


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    design = f"ivh_{args.level}"
    netlist = Path(args.netlist or gate_sim.default_netlist(design))
    chains_report = Path(args.chains or gate_sim.ROOT / "build" / design / "reports" / "scan_chains.txt")
    work = Path(args.work or gate_sim.work_dir(f"scan_{args.level}"))
    try:
        text = gate_sim.read_text(netlist)
        ports = gate_sim.module_ports(text, design)
        chains = read_chains(chains_report)
        sources = [netlist]
        provided = ()
        if args.level == "top":
            tile_netlist = Path(args.tile_netlist or gate_sim.default_netlist("ivh_tile"))
            tile_chains_report = Path(args.tile_chains or gate_sim.ROOT / "build/ivh_tile/reports/scan_chains.txt")
            tile_ports = gate_sim.module_ports(gate_sim.read_text(tile_netlist), "ivh_tile")
            tile_chains = read_chains(tile_chains_report)
            stub = work / "ivh_tile_stub.v"
            work.mkdir(parents=True, exist_ok=True)
            stub.write_text(tile_stub(tile_ports, tile_chains))
            sources.append(stub)
            provided = ("ivh_tile",)
            for stop in range(8):
                for number, entry in tile_chains.items():
                    chains[2 * stop + number] = entry
        generator = random.Random(args.seed)
        cycles = max(length for _, length, _ in chains.values()) + EXTRA_CYCLES
        patterns = {number: "".join(generator.choice("01") for _ in range(cycles)) for number in chains}
        models = gate_sim.write_models([netlist], work / "cell_models.v", provided)
        bench_file = work / "scan_tb.v"
        bench_file.write_text(bench(design, ports, sorted(chains), patterns, cycles))
        output = gate_sim.compile_and_run(models + sources + [bench_file], "scan_tb", work, log_name="scan")
    except gate_sim.SimError as error:
        gate_sim.fail("scan_shift_sim", error)

    traces = {}
    for line in output.splitlines():
        match = re.match(r"^TRACE (\d+) ([01x]+)$", line.strip())
        if match:
            traces[int(match.group(1))] = match.group(2)
    if set(traces) != set(chains):
        gate_sim.fail("scan_shift_sim", f"the simulation traced chains {sorted(traces)}, not {sorted(chains)}")

    print(f"Scan shift of {design} ({netlist}), {cycles} cycles a chain")
    print(f"{'chain':<6} {'clock':<8} {'length':>7} {'seen':>7}  {'polarity':<13} {'seen':<13} result")
    failures = 0
    for number in sorted(chains):
        clock, length, inverting = chains[number]
        passed, latency, seen_inverting, early_known = judge(length, inverting, patterns[number], traces[number])
        failures += 0 if passed else 1
        polarity = "inverting" if inverting else "non-inverting"
        seen_polarity = "none" if seen_inverting is None else "inverting" if seen_inverting else "non-inverting"
        note = "" if early_known == 0 else f", {early_known} known samples before the chain filled"
        print(f"{number:<6} {clock:<8} {length:>7} {latency or 'none':>7}  {polarity:<13} {seen_polarity:<13} "
              f"{'PASS' if passed else 'FAIL'}{note}")
    print(f"FIGURE scan_{args.level}_chains {len(chains)}")
    print(f"FIGURE scan_{args.level}_chains_failing {failures}")
    print(f"FIGURE scan_{args.level}_longest_chain {max(length for _, length, _ in chains.values())}")
    print(f"FAILED: {failures} of {len(chains)} chains" if failures else f"PASSED: all {len(chains)} chains")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
