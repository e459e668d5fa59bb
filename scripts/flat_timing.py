"""Flat timing of both levels in OpenSTA, one session for each mode and corner.

Usage: scripts/flat_timing.py [--top-netlist FILE] [--tile-netlist FILE]
       [--top-spef FILE] [--tile-spef FILE] [--estimated] [--ideal-clocks]
       [--modes func,ring_off,shift] [--corners SS,FF] [--extra-sdc FILE] [--jobs N] [--work DIR]

A SPEF path may hold {corner} (ss or ff). --estimated says that the SPEF
files were estimated from placement, and --ideal-clocks that no clock tree
is built yet, so hop skew comes from the clock latencies set in the SDC and
the clock skew is not measured. Exit status 0 when every figure is within
its target, 1 on a miss, 2 when a session cannot run.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETUP_CORNERS = {"SS"}
CLOCK_SKEW_LIMIT_PS = 100.0
HOP_SKEW_LIMIT_PS = 40.0

# Core register groups by instance name. Synthesis names a register after
# the top net it drives, so a unit's output registers lose the unit prefix.
UNITS = [
    ("home ring", r"u_home_ring\.|ring_payload\[|ring_seq\[|ring_count\[|token_completion\[|local_ack_count\[|token_pending\$"),
    ("sequencer", r"u_sequencer\.|next_seq\["),
    ("ingress", r"u_ingress\.|head_payload\[|head_valid\$"),
    ("completion", r"u_completion\."),
    ("power controller", r"u_power_ctrl\.|power_state\[|rail_good\$|isolate\$|clamp_open\$|tile_reset\$|tile_clock_enable\$"),
    ("L3 stage 1", r"u_l3_pipe\.stage1\["),
    ("L3 stage 2", r"l3_out_data\["),
    ("register file", r"u_cfg_regs\.|agent_enable\["),
    ("reset synchronizer", r"u_reset_sync_core\."),
    ("tile clock gate", r"u_tile_clock_gate\."),
]


def fail(message):
    print(f"flat_timing: ERROR {message}")
    sys.exit(2)


def session(args, mode, corner, work):
    log = work / f"{mode}_{corner.lower()}.log"
    environment = dict(os.environ)
    environment.update({
        "CORNER": corner,
        "MODE": mode,
        "TOP_NETLIST": str(args.top_netlist),
        "TILE_NETLIST": str(args.tile_netlist),
        "TOP_SPEF": args.top_spef.format(corner=corner.lower()) if args.top_spef else "",
        "TILE_SPEF": args.tile_spef.format(corner=corner.lower()) if args.tile_spef else "",
        "CLOCK_TREE_BUILT": "0" if args.ideal_clocks else "1",
        "EXTRA_SDC": " ".join(args.extra_sdc),
        "ARRIVALS": str(work / f"{mode}_{corner.lower()}_arrivals.txt"),
    })
    for name in ("TOP_SPEF", "TILE_SPEF"):
        if environment[name] and not Path(environment[name]).is_file():
            return mode, corner, None, f"{environment[name]} is missing"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                                    cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return mode, corner, None, f"sta ran past {args.timeout} s, see {log}"
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        error = next((line for line in text.splitlines() if line.startswith("Error")), f"exit {result.returncode}")
        return mode, corner, None, f"{error} (see {log})"
    results = {}
    for line in text.splitlines():
        match = re.match(r"^RESULT (\S+) (.*)$", line)
        if match:
            results[match.group(1)] = match.group(2).split()
    return mode, corner, results, None


def unit(name):
    match = re.match(r"(u_tile_\d)/", name)
    if match:
        return match.group(1)
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return "top, other"


def arrivals(path):
    """Clock arrival of every core register and clock gate, by group."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    registers, gates, stopped, lost = {}, {}, {}, []
    for line in Path(path).read_text().splitlines():
        kind, name, *value = line.split()
        if kind == "register" and value[0] == "lost":
            lost.append(name)
        elif kind == "register" and value[0] == "stopped":
            stopped[value[1]] = stopped.get(value[1], 0) + 1
        elif kind == "register":
            registers.setdefault(unit(name), []).append(float(value[0]))
        elif kind == "gate" and value[0] != "none":
            gates.setdefault(unit(name), []).append(float(value[0]))
        elif kind != "gate":
            fail(f"unparsed line in {path}: {line}")
    return registers, gates, stopped, lost


def group_table(title, groups):
    print(f"  {title:<22} {'count':>6} {'min_ps':>8} {'max_ps':>8} {'mean_ps':>8} {'spread_ps':>9}")
    for label, values in groups.items():
        print(f"  {label:<22} {len(values):>6} {min(values):>8.1f} {max(values):>8.1f} "
              f"{sum(values) / len(values):>8.1f} {max(values) - min(values):>9.1f}")
    means = [sum(values) / len(values) for values in groups.values()]
    every = [value for values in groups.values() for value in values]
    print(f"  {'all':<22} {len(every):>6} {min(every):>8.1f} {max(every):>8.1f} "
          f"{sum(every) / len(every):>8.1f} {max(every) - min(every):>9.1f}")
    print(f"  {'group means':<22} {'':>6} {min(means):>8.1f} {max(means):>8.1f} {'':>8} {max(means) - min(means):>9.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-netlist", default=str(ROOT / "build/ivh_top/6_final.v"))
    parser.add_argument("--tile-netlist", default=str(ROOT / "build/ivh_tile/6_final.v"))
    parser.add_argument("--top-spef", default=str(ROOT / "build/ivh_top/6_final_{corner}.spef"))
    parser.add_argument("--tile-spef", default=str(ROOT / "build/ivh_tile/6_final_{corner}.spef"))
    parser.add_argument("--estimated", action="store_true")
    parser.add_argument("--ideal-clocks", action="store_true")
    parser.add_argument("--modes", default="func,ring_off,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--extra-sdc", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "1")))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default=str(ROOT / "build/checks/flat_timing"))
    args = parser.parse_args()

    for path in (args.top_netlist, args.tile_netlist, *args.extra_sdc):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sessions = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda item: session(args, item[0], item[1], work), sessions))
    broken = [f"{mode} {corner}: {error}" for mode, corner, _, error in outcomes if error]
    if broken:
        fail("; ".join(broken))

    print(f"Flat timing of ivh_top with eight ivh_tile netlists ({args.top_netlist}, {args.tile_netlist})")
    if args.estimated:
        print("note: parasitics estimated from placement, not extracted")
    if args.ideal_clocks:
        print("note: no clock tree is built, so clocks are ideal, hop skew comes from the SDC's clock latencies "
              "and the clock skew is not measured")
    for path in args.extra_sdc:
        print(f"note: {path} read after the mode's SDC")

    misses = []
    summary = {"setup": [], "hold": [], "skew": [], "hop_setup": [], "hop_hold": [], "hop_skew": []}
    for mode, corner, results, _ in outcomes:
        key = f"flat_{mode}_{corner.lower()}"
        for name in ("setup_ps", "hold_ps", "held_open_pins"):
            if name not in results:
                fail(f"{mode} {corner}: no {name} in {work / (mode + '_' + corner.lower() + '.log')}")
        setup = float(results["setup_ps"][0])
        hold = float(results["hold_ps"][0])
        print(f"FIGURE {key}_setup_ps {setup:.1f}")
        print(f"FIGURE {key}_hold_ps {hold:.1f}")
        if not args.ideal_clocks and "budget_mean_ps" in results:
            print(f"  port budgets count from a mean clock arrival of {results['budget_mean_ps'][0]} ps, over every "
                  "register the clock reached as the SDC was read (the top's sign-off takes the top's registers alone)")
        if results["held_open_pins"][0] != "0":
            print(f"  {results['held_open_pins'][0]} clock gate enables held at 1 are timed as unknown, so the clock passes")

        # Clock arrival at the core registers
        registers, gates, stopped, lost = arrivals(work / f"{mode}_{corner.lower()}_arrivals.txt")
        for gate, count in stopped.items():
            print(f"  {count} core registers have no clock edge behind {gate}, whose enables are held at 0")
        if lost:
            misses.append(f"{mode} {corner} {len(lost)} core registers without a clock, first {lost[0]}")
        if not registers:
            fail(f"{mode} {corner}: no core register has a clock arrival")
        if not args.ideal_clocks:
            order = [f"u_tile_{stop}" for stop in range(8)] + [label for label, _ in UNITS] + ["top, other"]
            group_table("registers", {label: registers[label] for label in order if label in registers})
            if gates:
                group_table("clock gates", {label: gates[label] for label in order if label in gates})
            every = [value for values in registers.values() for value in values]
            skew = max(every) - min(every)
            print(f"FIGURE {key}_clock_skew_ps {skew:.1f}")
            summary["skew"].append(skew)
            if skew > CLOCK_SKEW_LIMIT_PS:
                misses.append(f"{mode} {corner} clock skew {skew:.1f} ps")
        if corner in SETUP_CORNERS:
            summary["setup"].append(setup)
            if setup < 0:
                misses.append(f"{mode} {corner} setup {setup:.1f} ps")
        summary["hold"].append(hold)
        if hold < 0:
            misses.append(f"{mode} {corner} hold {hold:.1f} ps")

        print(f"  {'hop':<22} {'setup_ps':>9} {'skew_ps':>8} {'paths':>6} {'hold_ps':>9} {'skew_ps':>8} {'paths':>6} "
              f"{'pairs':>7}")
        hops = sorted({name[4:-6] for name in results if name.startswith("hop_") and name.endswith("_setup")})
        if len(hops) != 17:
            fail(f"{mode} {corner}: {len(hops)} ring hops reported, not 17")
        hop_figures = {"setup": [], "hold": [], "skew": []}
        for hop in hops:
            row = [f"  {hop:<22}"]
            for check in ("setup", "hold"):
                values = results[f"hop_{hop}_{check}"]
                if values == ["none"]:
                    row.append(f"{'no path':>25}")
                    continue
                slack, hop_skew, paths = float(values[0]), float(values[1]), int(values[2])
                row.append(f"{slack:>9.1f} {hop_skew:>8.1f} {paths:>6}")
                hop_figures["skew"].append(hop_skew)
                if check == "hold" or corner in SETUP_CORNERS:
                    hop_figures[check].append(slack)
                    if slack < 0:
                        misses.append(f"{mode} {corner} {hop} {check} {slack:.1f} ps")
                if hop_skew > HOP_SKEW_LIMIT_PS:
                    misses.append(f"{mode} {corner} {hop} {check} skew {hop_skew:.1f} ps")
                if not args.ideal_clocks and results[f"hop_{hop}_pairs"] == ["0"]:
                    misses.append(f"{mode} {corner} {hop} {check} skew not measured, no register pair")
            row.append(f"{results[f'hop_{hop}_pairs'][0]:>7}")
            print(" ".join(row))
        for check, values in hop_figures.items():
            if values:
                figure = min(values) if check != "skew" else max(values)
                print(f"FIGURE {key}_hop_{check}_{'worst' if check != 'skew' else 'max'}_ps {figure:.1f}")
                summary[f"hop_{check}"].append(figure)

    for name, values in summary.items():
        if values:
            worst = max(values) if "skew" in name else min(values)
            print(f"FIGURE flat_{name}_{'max' if 'skew' in name else 'worst'}_ps {worst:.1f}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"FAILED: {len(misses)} misses" if misses else "PASSED: every mode and corner within its targets")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
