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

<img src="runs/img/ivh_top_clock.png" alt="Placed top with its clock trunk" width="560">

The placed top after its clock tree (run rel15, commit 897b3d4): tiles 0 to 3
north of the spine and 7 to 4 south of it, the home region fenced at the
west end, the two L3 stages on the spine, the agent-link strips along the
die's edges, the clock trunk and its delay stages' nets in red and the taps'
nets in blue, each drawn straight from its driver to its loads (drawn by
flow/clock_segments.tcl and flow/clock_image.py in `make signoff`). The
routed top of release 1.0 is in runs/img/ivh_top_final.png.

## Register port held in reset (signed off, run rel15)

The design at commit 897b3d4 is signed off by run rel15: `make signoff` on
a clean checkout of that commit, from an empty build folder, with an empty
home folder, 68 minutes on 8 threads, which exited 0. Both levels gave SIGNOFF PASS (28 and 30 checks), the
storm IR check and every project check passed, and `make views` built the
hand-off views. Since release 1.1, three things changed (record:
runs/register_port_reset.rst):
- The core reset holds the register port's handshake instead of clearing
  it. An access not carried out when the `clk` domain enters reset is
  carried out on the reset values after it, and one carried out before is
  never repeated (Bombarral-IVH interface, section Resets). In releases 1.0
  and 1.1 an acknowledge raised just before `rst_n` could be captured on
  the `cfg_clk` side while a repeated access reloaded the read data. Two
  simulation assertions in the register port now fail the bench on such a
  race.
- `make signoff` judges static IR at 1.25 times storm power with both
  levels added, and the storm workload behind it, on its own two sign-off
  runs (`make check-storm-ir`).
- The top's ECO gives the global router no room on M7, so that its nets
  stay clear of the trunk's wide wires, beside which the router had placed
  a wire at 0.032 um in run rel14.

| Figure | Release 1.1 (run rel12) | Run rel15 (commit 897b3d4) |
|---|---|---|
| Tile setup SS / hold FF | +2.5 / +9.6 ps | +2.5 / +9.6 ps (same tile) |
| Top setup SS / hold FF | +42.5 / +4.0 ps | +46.2 / +9.4 ps |
| Flat setup SS / hold FF | +26.0 / +4.0 ps | +26.0 / +9.4 ps |
| Top power with tiles, storm, TT | 40.56 mW | 40.64 mW |
| Clock power, tile / top own cells | 0.656 / 1.249 mW | 0.656 / 1.251 mW |
| Mean `clk` arrival, all core registers, flat, SS | 281.1 ps | 287.1 ps (FF 193.1 ps) |
| Skew, flat, SS / FF; hops SS / FF | 39.8 / 45.4; 34.7 / 20.8 ps | 42.6 / 38.5; 36.8 / 20.5 ps |
| Static IR at 1.25 x storm, levels added, VDD / VDD_RING / VSS | 1.52 / 1.76 / 2.08% (by hand) | 1.52 / 1.76 / 2.07% (`make check-storm-ir`) |
| Worst data slew, tile / top | 307.6 / 275.5 ps | 307.6 / 285.4 ps |
| Top cell area | 1,326.3 um2 | 1,337.9 um2 |

## Release 1.1: scripted clock trees (signed off)

Release 1.1 is commit a942e0e (tag `release-1.1`). Both levels build their
clock trees by script (flow/clock_tile.tcl, flow/clock_top.tcl,
flow/clock_balance.tcl) in place of the stock tree builder: in the tile a
root drives the 32 clock gates and each gate its own leaf buffers, with no
dummy load; in the top a trunk along the spine reaches the eight tile
pins, equally far from the tile clock gate, and the top's registers hang
on LVT taps and leaves, delayed to the tiles' flip-flops by chains of the
kit's hold buffers (doc/floorplan.rst, Clock tree). The design was
reviewed before it was built in full (doc/design_review.rst, K1 to K12).

Every figure in this section is from run rel12: `make signoff` on a clean
checkout of a942e0e, from an empty build folder, 73 minutes on 8 threads,
which gave SIGNOFF PASS at both levels, passed every project check (`make
checks`) and built the hand-off views; `signoff run --release` then passed
at both levels (record: runs/release_1_1.rst).

| Target of release 1.1 | Goal | Release 1.0 (run rel2) | Release 1.1 (run rel12) |
|---|---|---|---|
| Mean `clk` arrival over all 26,916 core registers, flat, SS | at most 360 ps | 486.4 ps | 281.1 ps (FF 189.9 ps) |
| Tile's own insertion from its clock pin, flat, SS | at most 140 ps | 193.4 ps | 128.4 ps (FF 87.3 ps) |
| Tile clock power (`clock_power_mw`, TT, storm) | at most 0.68 mW | 0.974 mW | 0.656 mW |
| Top clock power, own cells | at most 1.35 mW | 1.819 mW | 1.249 mW |
| Top power with tiles, storm | at most 41.0 mW | 43.83 mW | 40.56 mW (tile 3.930 mW) |
| Skew, flat, SS and FF | 100 ps overall, 40 ps a hop | 66.0 / 48.3 ps, hops 31.0 / 28.0 ps | 39.8 / 45.4 ps, hops 34.7 / 20.8 ps |
| Mean `clk` arrival at the top's own registers, SS | (recorded) | 479.0 ps | 289.8 ps |

Every target is met. Sign-off setup and hold: tile +2.5 ps at SS and
+9.6 ps at FF, top +42.5 ps and +4.0 ps, flat timing +26.0 ps and +4.0 ps
(release 1.0: +16.0 / +10.0, +27.9 / +1.6, +15.0 / +1.6 ps). Five figures
got worse, all within their limits, each with its reason in
runs/release_1_1.rst: the tile's setup margin, the tile's static IR
(0.34% against 0.18% of VDD, limit 0.6%) and with it the levels' sum on
VDD_RING at 1.25 times storm (1.76% against 1.67%, limit 3%), the tile's
worst data slew (307.6 ps against 292.5 ps, limit 320 ps), the worst hop
skew at SS (34.7 ps against 31.0 ps) and the tile's SLVT share (1.8%
against 1.1%). runs/clock_trees.rst records how the trees were built and
the runs rel3 to rel12 that led here.

## Targets and results of release 1.0

Release 1.0 is commit e8055bc (tag `release-1.0`). Release 1.1 changes
only the clock trees and the flow around them, and the section above gives
its figures. Every figure below is from run rel2: `make signoff` on a clean
checkout of that commit, from an empty build folder
(165 minutes on 8 threads), which ran both levels from synthesis to GDS,
both `signoff` runs, the project checks and the hand-off views (record:
runs/release_1_0.rst). The run table in runs/index.rst gives every run's
commit.

| Target | Specification | Measured (run rel2, commit e8055bc) | Source |
|---|---|---|---|
| Core clock | 1.125 GHz (888.8 ps) at SS | tile: setup +16.0 ps; top: setup +27.9 ps in func, +41.9 ps in ring_off, +461.6 ps in shift | sign-off, both levels |
| Register clock | 200 MHz, asynchronous | constrained, crossings pass at both levels | sign-off, both levels |
| Throughput | 1000 invalidations a kilocycle | 1000 | bench `test=storm` (top sign-off) |
| Return latency | at most 11 cycles | 11 | bench `test=latency` (top sign-off) |
| Crossing bus | exactly 2 cycles | 2, checked every cycle in every run | bench |
| Uncertainty, derates | 27 / 8 ps, 5% | in every SDC; sign-off sdc check passes | sign-off, both levels |
| Hold | not negative at SS and FF | tile +10.0 ps; top +1.6 ps; flat timing +1.6 ps (FF) | sign-off, flat timing |
| Skew | 100 ps across the hierarchy, 40 ps at ring hops | flat timing: 66.0 ps over all 26,916 core registers at SS (48.3 ps at FF), 31.0 ps at the worst hop at SS (28.0 ps at FF) | flat timing |
| Slew | 320 ps | tile 292.5 ps, top 289.0 ps, worst pins | sign-off, both levels |
| Tile utilization | 58% | 57.98% | check_targets |
| Tile aspect | 3:2, long side on the agent edge | 1.498 (69.822 x 46.980 um die, 3,280.2 um2 against 3,281) | check_targets, sign-off goals |
| Top outline | at most 43,000 um2 | 336.582 x 124.200 um, 41,803 um2 | sign-off goals |
| Channels | at most 12 um | 5.4 um | check_targets |
| SLVT share | at most 32% a level | 1.1% (tile), 0.8% (top) | check_targets |
| Static IR drop | 0.6% tile, 1.8% top, at storm power | tile 0.18% VDD, 0.20% VSS; top 1.25% VDD, 1.15% VDD_RING, 1.71% VSS | sign-off, both levels |
| IR at 1.25 x storm | 3% for both levels added | added: 1.56% VDD, 1.67% VDD_RING, 2.13% VSS | scripts/ir_storm_scaled.py, run by hand on rel2's two sign-off runs (run rel15 runs it in `make signoff`, section above) |
| DRC | no class of error beyond a stock block's | none beyond the stock-block rules at either level (the top's deck ran on the 89 of 442 windows that the tool draws) | sign-off, both levels |
| LVS | clean | pass at both levels (metal traced to cell pins) | sign-off, both levels |
| Isolation | no always-on output unknown, no invalidation lost | 0 unknown samples, 0 of 1,911 invalidations lost, 0 early completions | power_cycle_xsim |
| Scan | every chain shifts | 2 tile chains of 1,606, 19 top chains, none failing | scan_shift_sim |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | top 100% and 100%, 29 of 30 (the survivor is equivalent at the ports), 20 of 20; tile 100% and 100%, 30 of 30, 20 of 20 | sign-off, both levels |
| Power | (recorded) | tile 4.242 mW, top 43.83 mW with eight tiles, storm at TT | sign-off, both levels |
| Size | about 21,000 a tile, 14,000 top | 12,834 placed cells a tile, 10,875 in the top (sign-off count) | sign-off, both levels |
| Sign-off | SIGNOFF PASS at both levels | tile: PASS (28 checks); top: PASS (30 checks); `signoff run --release`: PASS at both levels (runs rel2-tile-release, rel2-top-release) | sign-off, both levels |

## Status

Bombarral-IVH is **signed off** at commit 897b3d4 (run rel15): one `make
signoff` from an empty build folder, on a clean checkout of that commit,
gave SIGNOFF PASS for the tile (28 checks) and the top (30 checks), the
storm IR check (`make check-storm-ir`) and the project checks (`make
checks`) all passed, and `make views` built every hand-off view with its
manifest. The pending lists are empty (tb/pending, and no signoff/pending).
runs/signoff.csv holds the figures written with `--record` on the build of
run rel11 (commit faee603), and rel15's record check passed at both levels.
No release has been tagged at 897b3d4, and `signoff run --release` was not
run on rel15's build.

Commit 73913fe changes no RTL: it corrects two statements of the
interface and takes the locked testbench, whose power-up now holds `rst_n`
until the fourth `cfg_clk` edge after `cfg_rst_n` falls. Run dev16 ran
`signoff run` at both levels at that commit on rel15's build: SIGNOFF PASS
for the tile (28 checks) and the top (30 checks), with 15 of 15 bench runs
and 22 of 22 gate-level runs at the top, and storm power of 3.910 mW a
tile and 40.66 mW for the top from the new bench's activity. `make
check-storm-ir` on those two runs passed (1.53 / 1.76 / 2.08% added at
1.25 x storm).

Release 1.1, commit a942e0e (run rel12), is tagged `release-1.1`, and
release 1.0, commit e8055bc (run rel2), with the stock clock trees, is
tagged `release-1.0`; their records are runs/release_1_1.rst and
runs/release_1_0.rst. Both carry the register port handshake that the core
reset cleared (section above).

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
  invalidations a kilocycle and an 11-cycle return; it covers every line and
  branch of both levels and catches 29 of 30 drawn mutants at the top and
  20 of 20 in control logic. The survivor (bit 1 of tile 4's window counter
  inverted) is equivalent at the ports, since only bits 6 to 4 of the count
  are read and groups of four cycles keep their window number;
- the register access latency and the window phase after reset are
  specified in the interface and checked at the ports (`test=regs`);
- the top's west end: a 27 um home region with its own rows, bumps and
  fence. Both levels route with no overflow and 0 router violations without
  an iteration cap, and pass DRC, LVS and static IR;
- setup, hold and slew in every mode at SS, TT and FF at both levels after
  each level's single ECO stage. The top's repair times paths into the
  tiles with 45 ps more setup uncertainty, because the tile's timing view
  has no on-chip variation inside the tile (Bombarral-IVH constraints, Flow
  sessions); flat timing then passes with +15.0 ps setup and +1.6 ps hold;
- project checks on the final netlists: scan shift, four-state reset, power
  cycle (1,911 invalidations, 0 lost, 0 unknown samples), clamps, tile
  outputs, targets, flat timing with skew, and UPF (811 of 811 clamps) pass;
- hand-off: `make views` builds GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC of every mode and the UPF of both levels, checked against the
  final netlists, with a manifest; doc/l3_pin_order.rst is generated from
  the final top DEF and matches it, and doc/integration.rst holds the
  integration notes;
- static IR at 1.25 times storm power, both levels added, judged in `make
  signoff` on its own sign-off runs: at most 2.07% (VSS) against 3% in run
  rel15 (2.13% in release 1.0 and 2.08% in release 1.1, both by hand);
- the register port under `rst_n` alone: every access is carried out once
  and its read data is never reloaded near its capture, checked by the
  bench's sweep of `rst_n` against a read and two assertions in the port;
- release 1.1's clock trees: every target of the release met in run rel12
  (section above), with the ECO's clock step judging the tile pins at SS
  and FF together.

Open:
- the narrowest figures (run rel15): the tile's setup margin, +2.5 ps
  at SS on `tile_reset` to `u_agent_table.write_pointer[0]`, where four
  hold buffers for the port's -40 ps hold budget sit on the setup path;
  the top's hold, +9.4 ps at FF on an L3 output-stage scan path
  (`l3_out_data[150]` to `l3_out_data[122]`); the tile's worst data slew,
  307.6 ps against 320 ps; the worst hop skew, 36.8 ps at SS on
  `home_to_stop0` against 40 ps; and the top's DRC deck, which the tool
  runs on a sample of 89 of the die's 442 windows;
- the register port's assertions count accesses and request starts at
  clock edges, so they judge a cycle of the other clock, not a setup or
  hold window, and they run on the RTL alone;
- the tile's ECO still routes on M6, where its root's 0.16 um wire lies;
  the router could place a wire beside it as it did beside the top's
  trunk in run rel14, though no tile sign-off has reported one;
- the flow's clock tree and routing stages read the SDC before their
  parasitics, so their port budgets count from a register chosen without
  wires; only the ECO and the stage reports read the parasitics first;
- the planned size: about 12,600 placed cells a tile and 10,200 in the top,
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
| `make signoff` | every level to GDS, each with its ECO stage (the top on the routed tile's views), both `signoff` runs, the storm IR check, the project checks and the hand-off views; from an empty build folder on 8 threads, 165 minutes in run rel2 and 68 minutes in run rel15 |
| `make check-storm-ir` | the storm workload and the static IR of both levels added at 1.25 times storm power, on the two sign-off runs in build/signoff/ |
| `make views` | the hand-off views of both levels under build/views with a manifest, and the L3 pin order compared with doc/l3_pin_order.rst |
| `make checks` | the project's own checks (doc/checks.rst) on the final stage, or an earlier one with `CHECK_STAGE=3_place` |
| `make check-upf` | the power intent of both levels read into OpenROAD and matched to the netlists |
| `make model` | the Murphi protocol models (outside CI, needs rumur) |
| `signoff run signoff/ivh_top.toml` | sign-off of the top (and `signoff/ivh_tile.toml` for the tile) |

`build/` holds every generated file and is never committed. The layout is:

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench (locked) and tb/pending, the open items |
| model/ | Murphi models and the Python reference model |
| constraints/ | SDC by level and mode, UPF of both levels |
| flow/ | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and final stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and locked limits |
| doc/ | specification, interface, constraints, floorplan, models, checks, review |
| runs/ | the run table, run records and layout pictures |
| tests/cases/ | test inputs written by the project |
