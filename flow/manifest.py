"""Manifest of a level's hand-off views: write it, or check a views folder against it.

Usage: python3 flow/manifest.py write --design ivh_top --output DIR/manifest.json
           [--source FILE ...] [--note TEXT ...] VIEW ...
       python3 flow/manifest.py check [--dir DIR] DIR/manifest.json
"""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

# Every level hands off these views. A view is named by its file.
REQUIRED = [("gds", None), ("lef", None), ("liberty", "ss"), ("liberty", "tt"), ("liberty", "ff"),
            ("netlist", None), ("spef", "ss"), ("spef", "ff"), ("upf", None)]


def fail(message):
    print(f"manifest: ERROR {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(design, name):
    """View, corner and mode of a file, from its name."""
    patterns = [
        (rf"{design}\.gds", "gds"),
        (rf"{design}\.lef", "lef"),
        (rf"{design}_(?P<corner>ss|tt|ff)\.lib", "liberty"),
        (rf"{design}\.v", "netlist"),
        (rf"{design}_(?P<corner>ss|tt|ff)\.spef", "spef"),
        (rf"{design}_(?P<mode>\w+)\.sdc", "sdc"),
        (rf"{design}\.upf", "upf"),
        (r"l3_pin_order\.rst", "pin order"),
    ]
    for pattern, view in patterns:
        match = re.fullmatch(pattern, name)
        if match:
            fields = match.groupdict()
            return view, fields.get("corner"), fields.get("mode")
    fail(f"{name} is no view of {design}")


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def write(args):
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    views = []
    for path in args.views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no view {path}")
        view, corner, mode = classify(args.design, os.path.basename(path))
        views.append({"file": os.path.basename(path), "view": view, "corner": corner, "mode": mode,
                      "bytes": os.path.getsize(path), "sha256": sha256(path)})
    sources = []
    for path in args.source:
        if not os.path.isfile(path):
            fail(f"no source {path}")
        sources.append({"file": path, "bytes": os.path.getsize(path), "sha256": sha256(path)})
    spef = {view["corner"]: view["sha256"] for view in views if view["view"] == "spef"}
    manifest = {
        "design": args.design,
        "source_commit": commit,
        "working_tree_dirty": bool(changed),
        "changed_paths": changed,
        "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "notes": args.note,
        "spef_corners_identical": len(set(spef.values())) == 1 and len(spef) > 1,
        "sources": sources,
        "views": views,
    }
    missing = missing_views(manifest)
    if missing:
        fail(f"{args.design} lacks {', '.join(missing)}")
    with open(args.output, "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    dirty = " (working tree dirty)" if changed else ""
    print(f"manifest: {len(views)} views of {args.design} at {commit[:12]}{dirty} in {args.output}")


def missing_views(manifest):
    present = {(view["view"], view["corner"]) for view in manifest["views"]}
    missing = [f"{view} {corner}" if corner else view for view, corner in REQUIRED if (view, corner) not in present]
    if not any(view["view"] == "sdc" for view in manifest["views"]):
        missing.append("sdc")
    return missing


def check(args):
    folder = args.dir or os.path.dirname(os.path.abspath(args.manifest))
    try:
        with open(args.manifest) as handle:
            manifest = json.load(handle)
        design = manifest["design"]
        commit = manifest["source_commit"]
        dirty = manifest["working_tree_dirty"]
        views = manifest["views"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.manifest} unreadable: {error}")
    faults = []
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        faults.append(f"source commit {commit!r} is no commit")
    if not isinstance(dirty, bool):
        faults.append(f"dirty flag {dirty!r} is no boolean")
    faults += [f"{design} lacks {name}" for name in missing_views(manifest)]
    listed = {view["file"] for view in views}
    for view in views:
        path = os.path.join(folder, view["file"])
        if classify(design, view["file"])[0] != view["view"]:
            faults.append(f"{view['file']} listed as {view['view']}")
        if not os.path.isfile(path):
            faults.append(f"{view['file']} missing")
        elif os.path.getsize(path) != view["bytes"]:
            faults.append(f"{view['file']} has {os.path.getsize(path)} bytes, listed {view['bytes']}")
        elif sha256(path) != view["sha256"]:
            faults.append(f"{view['file']} sha256 differs from the manifest")
    for name in sorted(os.listdir(folder)):
        if name not in listed and name != os.path.basename(args.manifest):
            faults.append(f"{name} is in {folder} but not in the manifest")
    for fault in faults:
        print(f"manifest: MISS {fault}")
    print(f"FIGURE views_{design}_files {len(views)}")
    print(f"FIGURE views_{design}_faults {len(faults)}")
    if faults:
        sys.exit(1)
    print(f"manifest: {design} views match, commit {commit[:12]}{' (dirty)' if dirty else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--design", required=True)
    writer.add_argument("--output", required=True)
    writer.add_argument("--source", action="append", default=[])
    writer.add_argument("--note", action="append", default=[])
    writer.add_argument("views", nargs="+")
    checker = commands.add_parser("check")
    checker.add_argument("--dir")
    checker.add_argument("manifest")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
