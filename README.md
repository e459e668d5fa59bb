# Bombarral-IVH

Bombarral-IVH is the invalidation hub of one mesh slice of a server processor.
Its home node takes invalidations from the slice's home agent on a 128-bit
valid/ready port, numbers them in one global order and sends each once round
a one-way ring of eight stops, one hardened tile for each caching agent. Every
stop delivers each invalidation to its agent on a 96-bit link, tracks it in a
flip-flop table until the agent acknowledges it, and forwards it. A sync token
follows the invalidations and comes home, to the 32-bit completion port, only
when every earlier invalidation has been acknowledged at every stop. The eight
tiles sit on VDD_RING, which the package switches off when all agents are down;
the home node, the register port and the 272-bit L3 crossing bus stay on VDD.
The design is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), with no macros.

![Top level after placement](runs/img/ivh_top_place.png)

## Status

__STATUS__

## Targets and results

__TARGETS__

## Using the repository

Tools that the project needs, as installed on the build machine: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from it counts as signed off. The ASAP7 kit is read in place from
the OpenROAD flow scripts' platform folder (`$FLOW_HOME/platforms/asap7`).
`make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (bench and mutants, reference model, tile flow to global placement, floorplan check, early sign-off of both levels) |
| `make synth-tile synth-top` | synthesis of both levels |
| `make place` | both levels floorplanned and placed, with the tile's abstract views for the top |
| `make checks CHECK_STAGE=3_place` | the project's own checks (doc/checks.rst) on the placed stage |
| `make model` | the Murphi protocol models (outside CI, needs rumur) |
| `signoff run signoff/ivh_top.toml` | sign-off of the top (and `signoff/ivh_tile.toml` for the tile) |

`build/` holds every generated file and is never committed. The layout is:

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench and tb/pending |
| model/ | Murphi models and the Python reference model |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, floorplan, power grid, scan and placement scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and signoff/pending |
| doc/ | specification, interface, constraints, floorplan, models, checks, review |
| runs/ | the run table, run records and layout pictures |
| tests/cases/ | test inputs written by the project |
