"""Static IR drop of both levels at 1.25 times storm power, from the sign-off runs' IR results.

Usage: scripts/ir_storm_scaled.py --tile RUN --top RUN [--scale 1.25] [--limit-pct 3.0]
       [--tile-share-pct 0.6] [--top-share-pct 1.8]

RUN is the --out folder of a whole sign-off run (or one with --only power,ir)
of that level. Its ir/ folder holds, for each supply net, the solver's log
and the voltage at every instance pin. The drop is static, with every
instance drawing a fixed current from its power on the storm run, so it is
linear in current and the drop at 1.25 times storm power is 1.25 times the
drop at storm power. Each level is given on its own, and the two levels
added: a ring cell sees the top's drop at its tile's pins plus the tile's
own drop. Exit status 0 when every figure is within the limit, 1 when one
is over, 2 when a file is missing or cannot be read.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILE_INSTANCE = re.compile(r"^u_tile_\d+$")


class Unreadable(Exception):
    pass


def solver_log(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", text)
    power = re.search(r"Total power\s*:\s*(\S+) W", text)
    if not supply or not worst or not power or "SCRIPT FINISHED" not in text:
        raise Unreadable(f"{path} has no finished IR report")
    return float(supply.group(1)), float(worst.group(1)), float(power.group(1))


def pin_voltages(path):
    """Voltage at every instance pin of the net, as [(instance, volts)]."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not rows or "Voltage" not in rows[0] or "Instance" not in rows[0]:
        raise Unreadable(f"{path} has no Instance and Voltage columns")
    return [(row["Instance"], float(row["Voltage"])) for row in rows]


def level(run):
    """Drops of every supply net of one run: {net: dict}."""
    run = Path(run)
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {run / 'report.json'}: {error}")
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise Unreadable(f"{run}/report.json holds no IR check")
    nets = {}
    for item in ir["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        if not match:
            continue
        net = match.group(1)
        supply, worst_log, power = solver_log(run / "ir" / f"{net}.log")
        pins = pin_voltages(run / "ir" / f"{net}.voltage.csv")
        ground = supply == 0.0
        drops = [(volts if ground else supply - volts, instance) for instance, volts in pins]
        worst, where = max(drops)
        if abs(worst - worst_log) > max(0.01 * worst_log, 2e-5):
            raise Unreadable(f"{net} of {run}: worst pin drop {worst * 1e3:.3f} mV against the solver's "
                             f"{worst_log * 1e3:.3f} mV")
        tiles = [(drop, instance) for drop, instance in drops if TILE_INSTANCE.match(instance)]
        nets[net] = {"supply": supply, "worst": worst, "where": where, "power": power, "text": item["text"],
                     "tile_pins": max(tiles) if tiles else None}
    if not nets:
        raise Unreadable(f"{run}/report.json names no supply net under IR")
    inputs = report.get("inputs", {})
    database = next((f"{path} {digest[:12]}" for path, digest in inputs.items() if path.endswith(".odb")), "unknown")
    return report.get("top") or report.get("name"), nets, database


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--tile-share-pct", type=float, default=0.6)
    parser.add_argument("--top-share-pct", type=float, default=1.8)
    args = parser.parse_args()

    try:
        tile_name, tile, tile_db = level(args.tile)
        top_name, top, top_db = level(args.top)
    except Unreadable as error:
        print(f"ir_storm_scaled: ERROR {error}")
        sys.exit(2)
    if tile_name != "ivh_tile" or top_name != "ivh_top":
        print(f"ir_storm_scaled: ERROR the runs are of {tile_name} and {top_name}, not ivh_tile and ivh_top")
        sys.exit(2)
    for net in ("VDD", "VSS"):
        if net not in tile:
            print(f"ir_storm_scaled: ERROR the tile run has no IR result for {net}")
            sys.exit(2)
    for net in ("VDD", "VDD_RING", "VSS"):
        if net not in top:
            print(f"ir_storm_scaled: ERROR the top run has no IR result for {net}")
            sys.exit(2)
        if top[net]["tile_pins"] is None and net != "VDD":
            print(f"ir_storm_scaled: ERROR the top's {net} voltages name no tile pin")
            sys.exit(2)

    scale = args.scale
    supply = top["VDD"]["supply"]
    if tile["VDD"]["supply"] != supply:
        print(f"ir_storm_scaled: ERROR the tile run's supply is {tile['VDD']['supply']} V, the top's {supply} V")
        sys.exit(2)
    rows = []

    def row(name, net, drop_v, where, share_pct):
        percent = 100.0 * drop_v / supply
        rows.append((name, net, drop_v * 1e3, percent, drop_v * scale * 1e3, percent * scale,
                     share_pct * scale if share_pct else None, where))

    # EACH LEVEL
    # The tile's VDD pins are on VDD_RING at the top.
    for net, label in (("VDD", "VDD_RING"), ("VSS", "VSS")):
        row("tile", label, tile[net]["worst"], tile[net]["where"], args.tile_share_pct)
    for net in ("VDD", "VDD_RING", "VSS"):
        row("top", net, top[net]["worst"], top[net]["where"], args.top_share_pct)

    # BOTH LEVELS
    # Always-on cells see the top's drop alone. A ring cell sees the top's
    # drop at its tile's pins plus the tile's own; the worst tile pin is taken
    # with the tile's worst cell.
    row("added", "VDD", top["VDD"]["worst"], f"always-on, {top['VDD']['where']}", None)
    for net, tile_net in (("VDD_RING", "VDD"), ("VSS", "VSS")):
        pin_drop, pin = top[net]["tile_pins"]
        ring = pin_drop + tile[tile_net]["worst"]
        always_on = top[net]["worst"] if net == "VSS" else 0.0
        where = (f"{pin} pins {pin_drop * 1e3:.2f} mV + tile {tile[tile_net]['worst'] * 1e3:.2f} mV"
                 if ring >= always_on else f"always-on, {top[net]['where']}")
        row("added", net, max(ring, always_on), where, None)
    bound = top["VSS"]["worst"] + tile["VSS"]["worst"]

    print(f"Static IR drop at {scale} times storm power, scaled from the storm runs")
    print(f"tile run {args.tile} ({tile_db}), top run {args.top} ({top_db})")
    print(f"supply {supply:.3f} V; the drop is linear in current, so each figure at storm power is multiplied "
          f"by {scale}")
    print("the tile's VDD pins are on VDD_RING at the top, so its VDD drop is listed as VDD_RING")
    print(f"limit {args.limit_pct}% at {scale} times storm; level shares {args.tile_share_pct}% (tile) and "
          f"{args.top_share_pct}% (top) at storm power, shown scaled")
    print()
    print(f"{'level':6} {'net':9} {'storm mV':>9} {'storm %':>8} {'x' + str(scale) + ' mV':>9} "
          f"{'x' + str(scale) + ' %':>8} {'share %':>8}  worst at")
    misses = []
    for name, net, storm_mv, storm_pct, scaled_mv, scaled_pct, share, where in rows:
        share_text = f"{share:8.3f}" if share is not None else f"{'':8}"
        print(f"{name:6} {net:9} {storm_mv:9.2f} {storm_pct:8.3f} {scaled_mv:9.2f} {scaled_pct:8.3f} {share_text}  "
              f"{where}")
        if scaled_pct > args.limit_pct:
            misses.append(f"{name} {net} {scaled_pct:.3f}% over {args.limit_pct}%")
        if share is not None and scaled_pct > share:
            print(f"note: {name} {net} is over its level share ({scaled_pct:.3f}% against {share:.3f}%)")
    print(f"note: VSS with the top's worst and the tile's worst simply added, wherever they are: "
          f"{bound * 1e3:.2f} mV, {100.0 * bound * scale / supply:.3f}% at {scale} times storm")
    print()
    for name, net, _, _, scaled_mv, scaled_pct, _, _ in rows:
        print(f"FIGURE ir_x{round(scale * 100)}_{name}_{net.lower()}_pct {scaled_pct:.3f}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"FAILED: {len(misses)} over {args.limit_pct}%" if misses else
          f"PASSED: every net at each level and added is within {args.limit_pct}% at {scale} times storm power")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
