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

Bombarral-IVH is **not signed off**. Both levels are synthesized at full
size and placed. The tile is also routed, with 0 DRC markers and 0 antenna
violations but setup and hold still short. The top is not routed, and no
whole `signoff` run has a verdict yet. Each figure below names the run in
runs/ that gave it, and the run table gives its commit.

Closed so far:
- interface, plan and review table; both Murphi models pass (`make model`);
- full RTL of the tile and the top, `AGENT_QUEUE_DEPTH` = 24;
- the self-checking testbench: all eleven runs pass on the RTL, with 1000
  invalidations a kilocycle and an 11-cycle return;
- constraints for every mode, synthesis, scan swap and stitch, floorplans,
  power grids and placement of both levels, with placed setup slack positive
  at SS on both;
- the project's own checks of scan shift, four-state reset, four-state power
  cycle and floorplan targets pass on the placed databases.

Open (each stands in tb/pending or is listed here until the flow reaches it):
- mutants: the bench catches 23 of 30 drawn mutants (76.7%, 85% needed) and
  passes the control-logic draw; the survivors (priority windows, held token
  priority, a parked stamp bit, the acknowledge timer, the register port's
  quiet count, a clamp enable) stand in tb/pending and need better tests.
  The bench cannot tell the held token priority from none, because a released
  token re-enters as soon as its stop's skid is empty; the stop's Murphi model
  and the tile's own tests do. Coverage has not been run;
- the routed tile misses setup by 43.1 ps at SS (the skid clock gate's enable,
  whose gate is clocked about 130 ps before its flops) and hold by 8.0 ps at
  FF; `scan_enable` has no buffer tree in the tile (58 ns slew);
- the top's clock tree, routing, GDS and SPEF; the ring-hop neighbour skew is
  not measured yet, and the first top tree put the home registers about
  240 ps after the tile clock pins;
- the whole sign-off run of the tile ended SIGNOFF FAIL on slack (setup
  -39.3 ps, hold -14.4 ps), electrical (no buffer tree on `scan_enable`) and
  record, with every other check passing, IR drop 0.141% among them
  (runs/tile_signoff_1.rst); the top has no whole run yet;
- flat timing was only run on the placed stage with ideal clocks;
- the top's IR estimate is over its 1.8% share (3.1% on VDD, 2.5% on VSS, from
  an assumed storm activity, not from the bench);
- the planned size: the tile is about 9,600 placed instances at the largest
  accepted queue depth, against 21,000 planned, and the hub about 87,000
  against 182,000. The function was left as it is.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS | placed setup WNS +25.8 ps (tile), +6.8 ps (top), ideal clocks; routed tile -43.1 ps | place-3, place-4, route-1 (runs/) |
| Register clock | 200 MHz, asynchronous | constrained, crossings bounded; early sign-off passes | CI early sign-off |
| Throughput | 1000 invalidations a kilocycle | 1000 | bench `test=storm` |
| Return latency | at most 11 cycles | 11 | bench `test=latency` |
| Crossing bus | exactly 2 cycles | 2, checked every cycle in every run | bench |
| Uncertainty, derates | 27 / 8 ps, 5% | in every SDC; early sign-off passes | CI early sign-off |
| Skew | 100 ps, 40 ps at ring hops | tile 61 ps between flops at SS; hops not measured | route-1, open |
| Tile utilization | 58% | 58.01% | check_targets, place-3 |
| Tile aspect | 3:2, long side on the agent edge | 1.496 (69.8 x 47.0 um die) | check_targets, place-3 |
| Channels | at most 12 um | 5.4 um | check_targets, place-2 |
| SLVT share | at most 32% a level | 0.6% (tile), 2.2% (top) | check_targets, place-2 |
| Static IR drop | 0.6% tile, 1.8% top, at storm power | tile 0.141% (signoff, bench storm at TT); top 3.1% VDD / 2.5% VSS (estimate, over) | tile_signoff_1; top open |
| Isolation | no always-on output unknown, no invalidation lost | 0 unknown samples, 0 lost (placed netlists) | power_cycle_xsim, place-2 |
| Scan | every chain shifts | 2 tile chains of 1606, top chains of 606, 605, 42 | scan_shift_sim, place-2 |
| Size | about 21,000 a tile, 14,000 top | 9,595 a tile, 10,468 top (placed) | place-3, place-4 |
| Sign-off | SIGNOFF PASS at both levels | tile: FAIL on slack, electrical, record; top: not run | tile_signoff_1, open |

## Using the repository

Tools that the project needs, as installed on the build machine: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from it counts as signed off. The ASAP7 kit is read in place from
the OpenROAD flow scripts' platform folder (`$FLOW_HOME/platforms/asap7`).
`make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (bench and mutants, reference model, tile flow through placement, floorplan check, early sign-off of both levels), about 40 minutes |
| `make synth-tile synth-top` | synthesis of both levels |
| `make place` | both levels floorplanned and placed, with the tile's abstract views for the top |
| `make signoff` | every level to GDS (tile, its routed views, then the top), both `signoff` runs and the project checks; hours |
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
