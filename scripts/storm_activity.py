"""Show from a sign-off run's activity that its power and IR come from the storm workload.

Usage: scripts/storm_activity.py RUN [RUN ...] [--min-match 0.9] [--min-occupancy 0.95] [--min-l3-toggle 0.4]

RUN is the --out folder of a sign-off run of ivh_tile or ivh_top that ran the
power check. The activity that the power check annotated (activity/
activity.tcl, toggle rate per second and share of time high for every pin and
port) gives the match share of the flits at each stop, the ring occupancy at
each hop, and the toggle rate of the L3 bus. The bench's own log of the run
and the power check's annotated share come from the same folder. Exit status
0 when every run is the storm, 1 when one falls short, 2 when a file is
missing or cannot be read.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class Unreadable(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


def activities(path):
    table = {}
    for line in read(path).splitlines():
        match = ACTIVITY.match(line)
        if match:
            table[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not table:
        raise Unreadable(f"{path} sets no activity")
    return table


def look_up(table, name):
    if name not in table:
        raise Unreadable(f"the activity has no entry for {name}")
    return table[name]


def match_share(match, valid):
    """Bounds on the share of link-valid time with the match bit high, from the two duty cycles alone."""
    if valid <= 0:
        return 0.0, 0.0
    return max(0.0, match + valid - 1.0) / valid, min(match, valid) / valid


def study(run, limits):
    report = json.loads(read(run / "report.json"))
    level = report.get("top") or report.get("name")
    power = report.get("checks", {}).get("power")
    if not power or "items" not in power:
        raise Unreadable(f"{run}/report.json holds no power check")
    items = {item["name"]: item["text"] for item in power["items"]}
    if "total" not in items or "annotated" not in items:
        raise Unreadable(f"{run}/report.json power check gives no total or annotated item")
    workload = re.search(r"on the run (\S+),", items["total"])
    annotated = re.match(r"([\d.]+) % .*of (\d+) pins", items["annotated"])
    if not workload or not annotated:
        raise Unreadable(f"cannot read the power items of {run}: {items['total']!r}, {items['annotated']!r}")
    command = read(run / "activity/run.log.cmd")
    bench = read(run / "activity/run.log")
    storm_line = re.search(r"INFO storm: (\d+) edges, (\d+) invalidations, (\d+) syncs.*?(\d+) L3 words, "
                           r"match ones (\d+)", bench)
    clock = re.search(r"SIGNOFF clock clk ([\d.]+) (\d+)", bench)
    if not storm_line or not clock:
        raise Unreadable(f"{run}/activity/run.log has no storm summary or clock line")
    edges, invalidations, syncs, l3_words, match_ones = (int(value) for value in storm_line.groups())
    period_ns, cycles = float(clock.group(1)), int(clock.group(2))
    pins = re.search(r"^PINS (\d+)$", read(run / "power/power.log"), re.M)
    unannotated = [line for line in read(run / "power/unannotated.txt").splitlines() if line.strip()]
    if not pins:
        raise Unreadable(f"{run}/power/power.log gives no pin count")
    table = activities(run / "activity/activity.tcl")
    workload_ns = report.get("figures", {}).get("workload_ns")
    if not workload_ns:
        raise Unreadable(f"{run}/report.json gives no workload_ns")

    def per_cycle(rate):
        return rate * period_ns * 1e-9

    def high_cycles(duty):
        return duty * workload_ns / period_ns

    print(f"== {run} ({level}): workload {workload.group(1)}, {items['total']}")
    print(f"bench: {cycles} clk cycles of {period_ns} ns, {invalidations} invalidations, {syncs} syncs, "
          f"{l3_words} L3 words in {edges} edges, {match_ones} flits with the match flag over all stops")
    misses = []
    plusargs = [word for word in command.split() if word.startswith("+test=")]
    if plusargs != ["+test=storm"] or workload.group(1) != "test=storm":
        misses.append(f"the activity run is {workload.group(1)} ({' '.join(plusargs)}), not test=storm")

    # MATCH SHARE PER STOP
    if level == "ivh_top":
        stops = [(f"stop {stop}", f"agent{stop}_inv_data[95]", f"agent{stop}_inv_valid") for stop in range(8)]
    else:
        stops = [("tile", "agent_inv_data[95]", "agent_inv_valid")]
    print(f"{'stop':8} {'valid duty':>10} {'match duty':>10} {'match share of valid time':>26}")
    for name, match_pin, valid_pin in stops:
        _, match_duty = look_up(table, match_pin)
        _, valid_duty = look_up(table, valid_pin)
        low, high = match_share(match_duty, valid_duty)
        print(f"{name:8} {valid_duty:10.4f} {match_duty:10.4f} {low:12.3f} to {high:.3f}")
        if low < limits.min_match:
            misses.append(f"{name}: match share at least {low:.3f}, below {limits.min_match}")

    # RING OCCUPANCY PER HOP
    if level == "ivh_top":
        hops = [("home to 0", "u_tile_0.ring_in_valid")]
        hops += [(f"{stop - 1} to {stop}", f"u_tile_{stop}.ring_in_valid") for stop in range(1, 8)]
        hops += [("7 to home", "u_tile_7.ring_out_valid")]
    else:
        hops = [("into tile", "ring_in_valid"), ("out of tile", "ring_out_valid")]
    flits = invalidations + syncs
    print(f"{'hop':12} {'valid duty':>10} {'flit cycles':>12} {'per flit':>9}")
    for name, pin in hops:
        _, duty = look_up(table, pin)
        occupied = high_cycles(duty)
        print(f"{name:12} {duty:10.4f} {occupied:12.0f} {occupied / flits:9.3f}")
        if occupied < limits.min_occupancy * invalidations:
            misses.append(f"hop {name}: a flit in {occupied:.0f} cycles for {invalidations} invalidations")

    # L3 BUS
    for bus in ("l3_in_data", "l3_out_data") if level == "ivh_top" else ():
        rates = [per_cycle(look_up(table, f"{bus}[{bit}]")[0]) for bit in range(272)]
        mean = sum(rates) / len(rates)
        print(f"{bus}: {mean:.3f} toggles a bit a cycle on average, {min(rates):.3f} to {max(rates):.3f} "
              f"over the 272 bits")
        if bus == "l3_in_data" and mean < limits.min_l3_toggle:
            misses.append(f"{bus} toggles {mean:.3f} a bit a cycle, below {limits.min_l3_toggle}")
    if level != "ivh_top":
        print("L3 bus: not in the tile")

    # ANNOTATED PINS
    share = 100.0 * (int(pins.group(1)) - len(unannotated)) / int(pins.group(1))
    print(f"annotated: {items['annotated']}; power.log counts {pins.group(1)} pins and unannotated.txt lists "
          f"{len(unannotated)}, {share:.2f}%")
    if share < 95.0:
        misses.append(f"only {share:.2f}% of the pins annotated")
    for miss in misses:
        print(f"MISS {miss}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--min-match", type=float, default=0.9)
    parser.add_argument("--min-occupancy", type=float, default=0.95)
    parser.add_argument("--min-l3-toggle", type=float, default=0.4)
    args = parser.parse_args()

    misses = []
    try:
        for run in args.runs:
            misses += study(Path(run), args)
    except (Unreadable, ValueError, KeyError) as error:
        print(f"storm_activity: ERROR {error}")
        sys.exit(2)
    print(f"FAILED: {len(misses)} misses" if misses else "PASSED: every run's activity is the storm workload")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
