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

<img src="runs/img/ivh_top_final.png" alt="Top level after routing, fill included" width="560">

## Targets and results

Figures of the top are from run top6 (commit adc5909, the top of route-3
after its fourth ECO round) and of the tile from run tile6 (commit 0404acf,
the routed tile of route-2), unless the row names another run. The project
checks ran on the netlists of the same build. The run table in
runs/index.rst gives every run's commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS | tile: setup +1.2 ps; top: setup +12.7 ps, in every mode | tile6, top6 |
| Register clock | 200 MHz, asynchronous | constrained, crossings pass at both levels | tile6, top6 |
| Throughput | 1000 invalidations a kilocycle | 1000 | bench `test=storm`, top6 |
| Return latency | at most 11 cycles | 11 | bench `test=latency`, top6 |
| Crossing bus | exactly 2 cycles | 2, checked every cycle in every run | bench |
| Uncertainty, derates | 27 / 8 ps, 5% | in every SDC; sign-off sdc check passes | tile6, top6 |
| Hold | not negative at SS and FF | tile +10.0 ps; top +10.0 ps; flat timing +10.0 ps at FF | tile6, top6, checks |
| Skew | 100 ps across the hierarchy, 40 ps at ring hops | flat timing: 51.6 ps over all core registers, 25.6 ps at the worst hop (SS; 24.0 ps at FF) | checks on top6's netlists |
| Slew | 320 ps | tile: pass; top: pass | tile6, top6 |
| Tile utilization | 58% | 57.98% | check_targets |
| Tile aspect | 3:2, long side on the agent edge | 1.498 (69.822 x 46.980 um die, 3,280.2 um2 against 3,281) | tile6 |
| Top outline | at most 43,000 um2 | 336.582 x 124.200 um, 41,803 um2 | top6 |
| Channels | at most 12 um | 5.4 um | check_targets |
| SLVT share | at most 32% a level | 0.9% (tile), 0.7% (top) | check_targets |
| Static IR drop | 0.6% tile, 1.8% top, at storm power | tile 0.18% VDD, 0.20% VSS; top 1.24% VDD, 1.15% VDD_RING, 1.70% VSS | tile6, top6 |
| IR at 1.25 x storm | 3% for both levels added | added at 1.25 x storm: 1.55% VDD, 1.67% VDD_RING, 2.13% VSS | ir_storm_scaled on tile6, top6 |
| DRC | no class of error beyond a stock block's | tile and top: none beyond the stock-block rules | tile6, top6 |
| LVS | clean | tile and top pass (metal traced to cell pins) | tile6, top6 |
| Isolation | no always-on output unknown, no invalidation lost | 0 unknown samples, 0 of 1,911 invalidations lost, 0 early completions | power_cycle_xsim on top6's netlists |
| Scan | every chain shifts | 2 tile chains of 1606, 19 top chains, none failing | scan_shift_sim on top6's netlists |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 100% and 100%; 29 of 30 (the survivor is equivalent at the ports), 20 of 20 | top6 |
| Size | about 21,000 a tile, 14,000 top | 12,832 placed cells a tile, 10,876 in the top (sign-off count) | tile6, top6 |
| Sign-off | SIGNOFF PASS at both levels | tile: PASS (27 checks); top: PASS (29 checks) | tile6, top6 |

## Status

Bombarral-IVH is **not signed off**. The last whole `signoff` run of each
level gave SIGNOFF PASS: the tile in run tile6 and the top in run top6
(commit adc5909). Flat timing (`make checks`) still misses setup by 0.4 ps
on one scan input path in func that the top's sign-off times with positive
slack (signoff/pending), and no single `make signoff` from an empty build
folder has been run at one commit: the tile's stages ran at route-2 before
later edits that leave the tile unchanged, and the top of this build went
through four ECO rounds where `make signoff` runs one. The figures above
are from the build of commit adc5909.

RTL freeze was declared at commit c49d1ae. Later changes to rtl/ name in
their commit message the report, review or failing test that calls for them
(the registered clamp enables, commit 02d7c8f).

Closed:
- interface, plan and review tables (the plan's review R1 to R15 and C1 to
  C5, the west end's W1 to W10); both Murphi models pass (`make model`);
- full RTL of the tile and the top, `AGENT_QUEUE_DEPTH` = 24, with one
  registered clamp enable for each tile, loaded a cycle ahead from the core
  reset, which is registered once after its two-stage synchronizer;
- the self-checking testbench: all eleven runs pass on the RTL, with 1000
  invalidations a kilocycle and an 11-cycle return; it covers 337 of 337
  lines and 166 of 166 branches and catches 29 of 30 drawn mutants and 20 of
  20 in control logic. The survivor (bit 1 of tile 4's window counter
  inverted) is equivalent at the ports, since only bits 6 to 4 of the count
  are read and groups of four cycles keep their window number;
- the register access latency and the window phase after reset are
  specified in the interface and checked at the ports (`test=regs`);
- the top's west end: a 27 um home region with its own rows, bumps and
  fence. The top routes with no overflow and 0 router violations, and passes
  DRC, LVS and static IR (VDD 1.24%, VDD_RING 1.15%, VSS 1.70% against
  1.8%);
- top setup, hold and slew in every mode at SS and FF after the top's ECO
  stage, which rebalances the tile clock stages on the extracted parasitics
  and holds nets to a fanout of 32; flat timing reads 51.6 ps of skew over
  all core registers, 25.6 ps at the worst ring hop at SS (24.0 ps at FF)
  and +10.0 ps hold at FF;
- project checks on the final netlists: scan shift, four-state reset, power
  cycle (1,911 invalidations, 0 lost, 0 unknown samples), clamps, tile
  outputs, targets and UPF (811 of 811 clamps) pass;
- hand-off: `make views` builds GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC of every mode and the UPF of both levels, checked against the
  final netlists, with a manifest; doc/l3_pin_order.rst is generated from
  the final top DEF and matches it, and doc/integration.rst holds the
  integration notes; static IR at 1.25 times storm power, both levels added,
  is at most 2.13% (VSS) against 3%.

Open:
- flat timing setup -0.4 ps at SS in func from `scan_in[7]` into tile 3's
  scan input, from the flat run's port-budget reference (signoff/pending);
- one `make signoff` from an empty build folder at one commit, and release
  1.0 (`signoff run --release`);
- the top's insertion delay is still about 478 ps at SS at its registers,
  set by the tiles' own insertion (189 ps) and the trunk to the eight tile
  pins;
- the planned size: about 12,800 placed cells a tile and 10,900 in the top,
  against 21,000 and 14,000; the function was left as it is.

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
| `make eco-tile eco-top` | the ECO stage on a level's final database: repair on its extracted parasitics (at the top also the tile clock stages), routing of the changed nets, final files again |
| `make signoff` | every level to GDS, each with its ECO stage (the top on the routed tile's views), both `signoff` runs, the project checks and the hand-off views; hours |
| `make views` | the hand-off views of both levels under build/views with a manifest, and the L3 pin order compared with doc/l3_pin_order.rst |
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
