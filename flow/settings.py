"""Floorplan settings from flow/floorplan.toml, for Python and, as a Tcl dictionary, for Tcl."""

import sys
import tomllib
from pathlib import Path

SETTINGS_FILE = Path(__file__).with_name("floorplan.toml")


def load(path=SETTINGS_FILE):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def tcl_word(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    return "{" + text + "}" if (" " in text or not text) else text


def flatten(table, prefix=""):
    for key, value in table.items():
        if isinstance(value, dict):
            yield from flatten(value, f"{prefix}{key}.")
        else:
            yield f"{prefix}{key}", value


if __name__ == "__main__":
    section = sys.argv[1]
    path = Path(sys.argv[2]) if len(sys.argv) > 2 else SETTINGS_FILE
    settings = load(path)
    merged = dict(settings["grid"])
    merged.update(settings[section])
    print(" ".join(f"{key} {tcl_word(value)}" for key, value in flatten(merged)))
