Release 1.1: scripted clock trees, make signoff from an empty build folder
=========================================================================

Run rel12 is ``make signoff THREADS=8`` on a clean checkout of commit
a942e0e, with an empty build folder, an empty home folder and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the
environment. It ran from 21:43 to 22:56 (73 minutes on 8 threads) and
exited 0: both levels from synthesis to GDS, each with its ECO stage, both
sign-off runs (SIGNOFF PASS at both levels), the project checks (all
passed) and the hand-off views (manifests matched, commit a942e0e). The
``signoff run --release`` runs of both levels were then made on the same
build (table at the end).

runs/signoff.csv in commit a942e0e was written with ``--record`` on the
build of run rel11 (commit faee603, the same flow but for the ECO's clock
step and the leaves of lone registers; runs/clock_trees.rst). rel12's
record check compared its figures with it and passed at both levels: the
tile's figures are equal, and the top's lie within 2% (cell area 1,326.3
against 1,349.7 um2, setup +42.5 against +54.4 ps, power 40.56 against
40.70 mW).

Stages
------

Setup at SS and hold at FF from the flow's own reports (``reports/*.txt``),
in ps; at the top they include the 45 ps of extra setup uncertainty on
paths into the tiles only in the repair sessions, not in these reports.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup
     - Hold
   * - tile
     - placed (ideal clock)
     - +26.3
     - -36.0
   * - tile
     - clock tree
     - +3.8
     - +5.6
   * - tile
     - after ECO, extracted
     - +2.5
     - +9.6
   * - top
     - placed (ideal clock)
     - +12.7
     - +4.6
   * - top
     - clock tree
     - +9.9
     - -6.6
   * - top
     - after ECO (two rounds), extracted
     - +42.5
     - +4.0

The tile's ECO met DRT-1231 at ``u_agent_table.entry_flit[673]`` and
routed the pin's nets again on its second attempt, as in rel10 and rel11.
At the top the tree stage's balance put 20 delay stages in front of the
taps (tile pins at 206.9 to 210.6 ps on the placement estimate, target
335.3 ps with the tile's 125.8 ps of insertion), and its hold repair placed
645 buffers. The ECO's clock step put no stage on any tile pin. Its first
round read setup -25.1 ps in the flow's timing, and its second, of ten
threshold swaps, +20.1 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at SS / hold at FF
     - +2.5 / +9.6 ps
     - +42.5 / +4.0 ps (``u_l3_pipe.stage1[151]`` to ``stage1[179]``, scan)
   * - Power, storm at TT / ``clock_power_mw``
     - 3.930 / 0.656 mW
     - 40.56 mW with the tiles / 1.249 mW
   * - Clock slew at TT / port skew at SS
     - 55.9 / 15.6 ps
     - 32.0 / 18.2 ps
   * - Mean ``clk`` arrival at the level's registers, SS / TT / FF
     - 155.3 / 118.1 / 99.6 ps
     - 289.8 / 214.8 / 174.4 ps
   * - Worst data slew (limit 320 ps)
     - 307.6 ps (``_13996_/A2``)
     - 275.5 ps
   * - Static IR drop at storm power
     - 0.341% VDD, 0.334% VSS
     - 1.213% VDD, 1.068% VDD_RING, 1.660% VSS
   * - Cell area
     - 2,190.1 um2
     - 1,326.3 um2

Project checks
--------------

``make checks`` on the final netlists passed: scan shift (2 tile chains,
19 top chains), four-state reset, power cycle (1,911 invalidations, 0 lost,
0 unknown samples), flat timing, clamps, tile outputs, targets (tile
aspect 1.498, utilization 57.98%, SLVT 1.8% in the tile and 0.8% in the
top, channels 5.394 um) and UPF. Flat timing: setup +26.0 ps at SS, hold
+4.0 ps at FF; skew 39.8 ps at SS and 45.4 ps at FF over all 26,916 core
registers; hop skew at most 34.7 ps at SS (``ready_stop0_to_home``) and
20.8 ps at FF.

scripts/clock_arrival.tcl on the final netlists and SPEF: tile pins at
152.3 ps at SS and 103.4 ps at FF, and the tiles' own insertion 128.3 to
128.4 ps at SS and 87.2 to 87.3 ps at FF.

scripts/ir_storm_scaled.py on the two sign-off runs, at 1.25 times storm:
tile VDD_RING 0.426%, VSS 0.418%; top VDD 1.516%, VDD_RING 1.334%, VSS
2.076%; levels added VDD 1.516%, VDD_RING 1.761%, VSS 2.076%, against 3%.
scripts/storm_activity.py on the same runs passed: 2,062 invalidations in
2,622 cycles, the match flag up on 98.5% to 98.7% of cycles at each stop,
one flit per invalidation at every hop, 0.499 L3 toggles a bit a cycle,
100% of pins annotated, as in release 1.0.

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Release 1.0 (rel2)
     - Release 1.1 (rel12)
   * - Mean ``clk`` arrival, flat, all 26,916 core registers, SS
     - at most 360 ps
     - 486.4 ps
     - 281.1 ps (FF 189.9 ps), met
   * - Tile's own insertion from its clock pin, SS
     - at most 140 ps
     - 193.4 ps (flat)
     - 128.4 ps flat (FF 87.3 ps), met
   * - Tile ``clock_power_mw``
     - at most 0.68 mW
     - 0.974 mW
     - 0.656 mW, met
   * - Top ``clock_power_mw``, own cells
     - at most 1.35 mW
     - 1.819 mW
     - 1.249 mW, met
   * - Top ``power_mw`` with its tiles, storm
     - at most 41.0 mW
     - 43.83 mW
     - 40.56 mW, met
   * - Skew, flat, SS / FF
     - 100 ps overall, 40 ps a hop
     - 66.0 / 48.3 ps, hops 31.0 / 28.0 ps
     - 39.8 / 45.4 ps, hops 34.7 / 20.8 ps, met

Before and after
----------------

Sign-off figures at TT on the storm workload unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rel2)
     - Release 1.1 (rel12)
   * - Tile setup SS / hold FF
     - +16.0 / +10.0 ps
     - +2.5 / +9.6 ps
   * - Top setup SS / hold FF
     - +27.9 / +1.6 ps
     - +42.5 / +4.0 ps
   * - Flat setup SS / hold FF
     - +15.0 / +1.6 ps
     - +26.0 / +4.0 ps
   * - Tile power / clock power
     - 4.242 / 0.974 mW
     - 3.930 / 0.656 mW
   * - Top power with tiles / top clock power
     - 43.83 / 1.819 mW
     - 40.56 / 1.249 mW
   * - Mean ``clk`` arrival at the top's registers, SS
     - 479.0 ps
     - 289.8 ps
   * - Clock slew at TT, tile / top
     - within 60 ps
     - 55.9 / 32.0 ps
   * - Worst data slew, tile / top
     - 292.5 / 289.0 ps
     - 307.6 / 275.5 ps
   * - Static IR, tile
     - 0.18% VDD, 0.20% VSS
     - 0.34% VDD, 0.33% VSS
   * - Static IR, top
     - 1.25% VDD, 1.15% VDD_RING, 1.71% VSS
     - 1.21% VDD, 1.07% VDD_RING, 1.66% VSS
   * - IR at 1.25 times storm, levels added
     - 1.56% VDD, 1.67% VDD_RING, 2.13% VSS
     - 1.52% VDD, 1.76% VDD_RING, 2.08% VSS
   * - Hop skew, flat, SS / FF
     - 31.0 / 28.0 ps
     - 34.7 / 20.8 ps
   * - SLVT share, tile / top
     - 1.1% / 0.8%
     - 1.8% / 0.8%
   * - Cell area, tile / top
     - 2,239.0 / 1,382.4 um2
     - 2,190.1 / 1,326.3 um2
   * - Outline, port budgets, tile aspect and utilization, channels
     - as specified
     - unchanged

Figures that got worse, with their reasons:

- Tile setup, +16.0 to +2.5 ps at SS, on ``tile_reset`` to
  ``u_agent_table.write_pointer[0]``: four hold buffers that the ECO
  places for the port's -40 ps hold budget sit on the setup path.
- Tile static IR, 0.18% to 0.34% of VDD (limit 0.6%), worst at the root
  buffer: the scripted tree puts its ``BUFx24_ASAP7_75t_SL`` root and the
  entry gates near the tile's middle (doc/floorplan.rst, Clock tree), so
  their switching current meets there. The levels added at 1.25 times
  storm rise from 1.67% to 1.76% on VDD_RING for the same reason.
- Tile worst data slew, 292.5 to 307.6 ps (limit 320 ps), at an input of
  ``_13996_``, on a write-data net of the agent table with 51 loads across
  the tile (``net4045``), which the repair buffered differently on the new
  placement after the tree. Not changed.
- Hop skew at SS, 31.0 to 34.7 ps (limit 40 ps), on ``ready_stop0_to_home``:
  the home ring registers are balanced for both corners, so they stand
  18 ps after the tiles' flip-flops at SS and 13 ps before them at FF,
  where release 1.0 had 28.0 ps at FF.
- Tile SLVT share, 1.1% to 1.8% (limit 32%): the tile's tree is SLVT
  (root, 32 gates, leaves), since LVT would put its insertion over the
  140 ps target (doc/floorplan.rst, Clock tree).

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - rel12-tile-release
     - ``signoff run signoff/ivh_tile.toml --release --out build/signoff/rel12-tile-release``
     - SIGNOFF PASS, 28 checks, nothing open
   * - rel12-top-release
     - ``signoff run signoff/ivh_top.toml --release --out build/signoff/rel12-top-release``
     - SIGNOFF PASS, 30 checks, nothing open
