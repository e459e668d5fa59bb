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

![Top level after routing](runs/img/ivh_top_final.png)

## Status

Bombarral-IVH is **not signed off**. The tile is: its last whole `signoff`
run gave SIGNOFF PASS (run tile4, commit 3dedc5a). The top is routed with
1,625 router violations left, and its whole run gave SIGNOFF FAIL (run top1,
commit 3c9ccdc, see Open). Each figure names the run in runs/ that gave it,
and the run table gives its commit.

RTL freeze is declared at commit c49d1ae. A later change to rtl/ names in
its commit message the report, review or failing test that calls for it.

Closed:
- interface, plan and review table; both Murphi models pass (`make model`);
- full RTL of the tile and the top, `AGENT_QUEUE_DEPTH` = 24;
- the self-checking testbench: all eleven runs pass on the RTL, with 1000
  invalidations a kilocycle and an 11-cycle return; it covers 335 of 335
  lines and 166 of 166 branches and catches 28 of 30 drawn mutants and 20 of
  20 in control logic (coverage and mutants run in CI);
- constraints for every mode, synthesis, scan, floorplans, power grids,
  placement, clock trees, routing, fill, GDS, SPEF and ECO of the tile;
- the tile's whole sign-off run: SIGNOFF PASS, setup +1.2 ps at SS, hold
  +10.0 ps, IR drop 0.17% (VDD) and 0.20% (VSS) against 0.6%, 0 DRC markers
  outside the rules that stock blocks also break (runs/route_2.rst);
- power intent for both levels (constraints/*.upf), read into OpenROAD by
  `make check-upf` in CI: 811 of 811 RTL clamps covered by the isolation
  strategy.

Open:
- the top's detailed routing was stopped after four iterations
  (`DRT_END_ITER=3`) with 1,625 violations, most of them in the west column
  beside tile 0 just above the spine, where the ingress ports and their
  buffers stand; the LVS trace found 51 shorts among them, one of them VDD to
  VSS. The column needs more room or fewer wires before the top can route
  clean (runs/route_2.rst);
- top setup misses by 35.9 ps at SS (63 endpoints, -599.6 ps in all), by 5.2 ps
  at `scan_out[9]` and by 9.7 ps in `ring_off`. The worst paths all run from
  the core reset synchronizer through the reset term of the clamp enable and
  the clamp of stop 0's ready into the home node. They may be false (the
  clamps are still closed when reset releases), but no exception is set
  without a proof or a bench assertion, and the top's ECO stage was not run;
- top slew: 49 pins over 320 ps at SS, worst 428 ps;
- top static IR drop: 2.31% on VDD and 1.88% on VSS against 1.8%, worst in
  the west column beside tile 0;
- flat timing (`make checks`): hold -3.4 ps at FF from `l3_in_data[153]`
  into the L3 pipe, which the top's own sign-off times at +10.2 ps; the ring
  hops hold with at least +49.0 ps at FF and +80.1 ps of setup at SS. The
  script's skew figures (362 ps over the whole design, 417 to 522 ps at the
  hops) disagree with the tree's own arrivals (tile flip-flops 489 to 506 ps
  at SS against 498 ps at the home ring registers), so the way the script
  takes a path's skew is in doubt and the figures are listed as misses;
- the top's whole sign-off run (top1, commit 3c9ccdc) ended SIGNOFF FAIL:
  21 checks passed, and slack, electrical, routing, DRC, LVS, IR and record
  failed as above (DRC: 14 rules, all in the west column but one M9 feature
  in the top grid). Structure and crossings failed on configuration, which is
  now listed and passes on its own (`--only structure,crossings`). The top's
  ECO stage was not run;
- two drawn mutants survive, and the bench cannot catch either: bit 1 of a
  stop's window counter inverted, which changes no output since only bits 6
  to 4 are read, and bit 0 of the register port's quiet count stuck at 1,
  which only shortens the access latency, for which the interface sets no
  figure;
- the planned size: the tile is about 9,800 placed instances at the largest
  accepted queue depth, against 21,000 planned, and the hub about 90,000
  against 182,000. The function was left as it is.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS | tile: setup +1.2 ps at SS, signed off; top: setup -35.9 ps at SS (reset term of the clamp enable), routed with 1,625 violations left | tile4, top1 (runs/) |
| Register clock | 200 MHz, asynchronous | constrained, crossings bounded; early sign-off passes | CI early sign-off |
| Throughput | 1000 invalidations a kilocycle | 1000 | bench `test=storm` |
| Return latency | at most 11 cycles | 11 | bench `test=latency` |
| Crossing bus | exactly 2 cycles | 2, checked every cycle in every run | bench |
| Uncertainty, derates | 27 / 8 ps, 5% | in every SDC; sign-off sdc check passes | tile4, top1 |
| Hold | not negative at SS and FF | tile +10.0 ps; top +10.2 ps at FF (sign-off), -3.4 ps in flat timing | tile4, top1 |
| Skew | 100 ps, 40 ps at ring hops | tile 9.8 ps at its port registers; top tree: tile flip-flops 489 to 506 ps against 498 ps at the home ring registers (SS, balance step); flat script: in doubt, see Open | tile4, route-2 |
| Tile utilization | 58% | 57.98% | check_targets, route-2 |
| Tile aspect | 3:2, long side on the agent edge | 1.498 (69.8 x 47.0 um die) | check_targets, route-2 |
| Channels | at most 12 um | 5.4 um | check_targets, route-2 |
| SLVT share | at most 32% a level | 0.9% (tile), 2.1% (top) | check_targets, route-2 |
| Static IR drop | 0.6% tile, 1.8% top, at storm power | tile 0.17% VDD, 0.20% VSS; top top 2.31% VDD, 1.88% VSS (over) | tile4, top1 |
| DRC | no class of error beyond a stock block's | tile 0 outside the stock-block rules; top 14 rules broken (west column, one M9 feature) | tile4, top1 |
| Isolation | no always-on output unknown, no invalidation lost | 0 unknown samples, 0 of 1,195 invalidations lost (final netlists) | power_cycle_xsim, route-2 |
| Scan | every chain shifts | 2 tile chains of 1606, 19 top chains, none failing (final netlists) | scan_shift_sim, route-2 |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 100% and 100%; 28 of 30, 20 of 20 | CI |
| Size | about 21,000 a tile, 14,000 top | 13,344 a tile, 11,936 top (routed, with taps) | route-2 |
| Sign-off | SIGNOFF PASS at both levels | tile: PASS; top: FAIL | tile4, top1 |

## Using the repository

Tools that the project needs, as installed on the build machine: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from it counts as signed off. The ASAP7 kit is read in place from
the OpenROAD flow scripts' platform folder (`$FLOW_HOME/platforms/asap7`).
`make model` also needs the Debian package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks (bench, mutants and coverage, reference model, tile flow through placement, floorplan check, early sign-off of both levels, UPF of both levels), about 15 minutes on 8 threads |
| `make synth-tile synth-top` | synthesis of both levels |
| `make place` | both levels floorplanned and placed, with the tile's abstract views for the top |
| `make final-tile final-top` | each level through its clock tree, routing, fill, GDS and SPEF (`DRT_END_ITER=N` caps detailed routing) |
| `make eco-tile eco-top` | the ECO stage on a level's final database: repair on its extracted parasitics, routing of the changed nets, final files again |
| `make signoff` | every level to GDS (tile with its ECO stage, its routed views, then the top), both `signoff` runs and the project checks; hours |
| `make checks` | the project's own checks (doc/checks.rst) on the final stage, or an earlier one with `CHECK_STAGE=3_place` |
| `make check-upf` | the power intent of both levels read into OpenROAD and matched to the netlists |
| `make model` | the Murphi protocol models (outside CI, needs rumur) |
| `signoff run signoff/ivh_top.toml` | sign-off of the top (and `signoff/ivh_tile.toml` for the tile) |

`build/` holds every generated file and is never committed. The layout is:

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | Murphi models and the Python reference model |
| constraints/ | SDC by level and mode, UPF of both levels |
| flow/ | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and final stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and signoff/pending |
| doc/ | specification, interface, constraints, floorplan, models, checks, review |
| runs/ | the run table, run records and layout pictures |
| tests/cases/ | test inputs written by the project |
