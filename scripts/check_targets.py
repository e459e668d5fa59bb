"""Hold both levels' databases to the targets that the sign-off command does
not measure: tile utilization and aspect, channel widths, and the SLVT share.

Usage: openroad -python -exit scripts/check_targets.py [--tile-database FILE]
       [--top-database FILE] [--settings FILE] [--slvt-max-pct 32]

Utilization, aspect and channels are the floorplan check's own rules
(scripts/check_floorplan.py), run here on the given databases. The SLVT
share counts every standard cell but taps, fillers and decaps. Exit status 0
when every target holds, 1 when one fails, 2 when a database cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
RULES = {
    "tile": {
        "utilization": re.compile(r"(?P<value>\d+(?:\.\d+)?)% of the core"),
        "aspect": re.compile(r"(?P<width>\d+(?:\.\d+)?) x (?P<height>\d+(?:\.\d+)?) um, (?P<value>\d+(?:\.\d+)?) against"),
    },
    "top": {
        "channels": re.compile(r"(?P<low>\d+(?:\.\d+)?) to (?P<value>\d+(?:\.\d+)?) um"),
    },
}


class Unreadable(Exception):
    pass


def floorplan_rules(level, database, settings):
    """The floorplan check's verdict and detail for this level's target rules."""
    command = [os.environ.get("OPENROAD", "openroad"), "-python", "-no_init", "-exit",
               str(ROOT / "scripts/check_floorplan.py"), "--level", level, "--settings", settings, database]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode == 2 or "ERROR" in result.stdout:
        raise Unreadable(f"the floorplan check cannot read {database}: "
                         f"{(result.stdout + result.stderr).strip().splitlines()[-1]}")
    found = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL)\s+(\S+)\s+(.*)$", line)
        if match and match.group(2) in RULES[level]:
            detail = RULES[level][match.group(2)].search(match.group(3))
            if detail is None:
                raise Unreadable(f"the floorplan check's {match.group(2)} line is not understood: {line}")
            found[match.group(2)] = (match.group(1) == "PASS", float(detail.group("value")), match.group(3))
    missing = set(RULES[level]) - set(found)
    if missing:
        raise Unreadable(f"the floorplan check gave no {', '.join(sorted(missing))} rule for {database}")
    return found


def slvt_share(database, design):
    if not Path(database).is_file():
        raise Unreadable(f"{database} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    if db.getChip() is None or db.getChip().getBlock().getName() != design:
        raise Unreadable(f"{database} holds no {design}")
    cells = 0
    slvt = 0
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        cells += 1
        slvt += 1 if SLVT.search(master.getName()) else 0
    if cells == 0:
        raise Unreadable(f"{database} holds no standard cell")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile-database", default=str(ROOT / "build/ivh_tile/6_final.odb"))
    parser.add_argument("--top-database", default=str(ROOT / "build/ivh_top/6_final.odb"))
    parser.add_argument("--settings", default=str(ROOT / "flow/floorplan.toml"))
    parser.add_argument("--slvt-max-pct", type=float, default=32.0)
    args = parser.parse_args()

    print(f"Targets of {args.tile_database} and {args.top_database}")
    misses = 0
    try:
        results = []
        for level, database in (("tile", args.tile_database), ("top", args.top_database)):
            for rule, (passed, value, detail) in sorted(floorplan_rules(level, database, args.settings).items()):
                results.append((passed, f"{level} {rule}", detail))
                unit = "pct" if rule == "utilization" else "um" if rule == "channels" else "ratio"
                name = "channel_max" if rule == "channels" else rule
                print(f"FIGURE target_{level}_{name}_{unit} {value}")
            cells, slvt = slvt_share(database, f"ivh_{level}")
            share = 100.0 * slvt / cells
            results.append((share <= args.slvt_max_pct, f"{level} SLVT share",
                            f"{slvt} of {cells} cells, {share:.1f}%, at most {args.slvt_max_pct:g}%"))
            print(f"FIGURE target_{level}_slvt_pct {share:.1f}")
    except (Unreadable, subprocess.TimeoutExpired, OSError) as error:
        print(f"check_targets: ERROR {error}")
        sys.exit(2)

    for passed, name, detail in results:
        misses += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")
    print(f"FAILED: {misses} targets missed" if misses else "PASSED: every target holds")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
