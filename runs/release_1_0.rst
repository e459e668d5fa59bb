Release 1.0: make signoff from an empty build folder
=====================================================

Run rel2 is ``make signoff THREADS=8`` on a clean checkout of commit
e8055bc, with an empty build folder, an empty home folder and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the
environment. It ran from 00:37 to 03:22 (165 minutes on 8 threads) and
exited 0: both levels from synthesis to GDS, each with its ECO stage, both
sign-off runs, the project checks and the hand-off views. The
``signoff run --release`` runs of both levels were then made on the same
build (table at the end).

An earlier attempt, rel1 at commit fc0fa49, stopped after the tile: the
tile's abstract from the routed tile was called with
``SPEF=ss/6_final_.spef``, because views.mk's two-argument ``view_spef``
replaced pnr.mk's macro of the same name. Builds that already had the
tile's views never remade them. Commit e8055bc renames the abstract's
macro. rel1's tile came out the same as rel2's, figure for figure.

Stages
------

Setup at SS and hold at FF from the flow's own reports (``reports/*.txt``),
in ps. The ECO repairs on the level's extracted parasitics with 20 ps of
setup margin and 10 ps of hold margin.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup
     - Hold
     - Instances
     - Cell area (um2)
   * - tile
     - placed (ideal clock)
     - +26.3
     - -36.0
     - 9,831
     - 1,939.1
   * - tile
     - clock tree
     - +3.3
     - +7.7
     - 12,988
     - 2,227.6
   * - tile
     - final, extracted
     - -17.5
     - +6.0
     - 13,268
     - 2,248.1
   * - tile
     - after ECO, extracted
     - +20.0
     - +10.0
     - 13,346
     - 2,253.9
   * - top
     - placed (ideal clock)
     - +12.7
     - +4.6
     - 11,117
     - 1,230.2
   * - top
     - clock tree
     - +3.3
     - +4.8
     - 13,031
     - 1,422.1
   * - top
     - after ECO, extracted
     - +27.9
     - +1.6
     - 13,366
     - 1,455.0

Detailed routing ended with 0 violations at both levels, without an
iteration cap: the tile in 19.3 minutes (7452, 1694, 1549, 71, 8, 6, 6, 0),
the top in 20.1 minutes (2588, 620, 606, 132, 28, 9, 9, 0). Global routing
of the top had no overflow on any layer (12.1% of the derated capacity in
all). The top's ECO took 20.3 minutes: it rebalanced the tile clock stages,
repaired 54 slew, 18 fanout and 3 wire-length misses (130 buffers), 2 setup
endpoints and 49 hold endpoints (48 buffers), and routed the changed nets
again.

The top's repair sessions timed the paths into tiles with 45 ps more setup
uncertainty at the tile clock pins (Bombarral-IVH constraints, Flow
sessions). On the build of adc5909 one more ECO round with this margin
took flat setup from -0.4 ps to +6.9 ps and sign-off setup (``--only
timing``) to +25.4 ps.

Sign-off
--------

``signoff run`` without ``--out``, from make signoff (build/signoff/NAME).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - tile
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
     - setup +16.0 ps (func, SS, ``agent_enable`` to an entry clock gate's
       ENA); hold +10.0 ps (FF); slew 292.5 ps worst of 320; clock-pin slew
       36.8 ps (TT); port skew 9.8 ps at SS; IR VDD 0.180%, VSS 0.204%;
       power 4.242 mW (storm, TT); cell area 2,239 um2; wire 105,340 um;
       DRC: 0 outside the 14 stock-block rules; LVS pass; mutants 30 of 30
       and 20 of 20; coverage 123 of 123 lines, 38 of 38 branches
   * - top
     - SIGNOFF PASS, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, faults
     - setup +27.9 ps (func, SS, ``g_enable[0].u_clamp_enable.open_state``
       to ``ring_seq[119]``); ring_off +41.9 ps; shift +461.6 ps; hold +1.6
       ps (FF, ``u_l3_pipe.stage1[29]`` to ``stage1[28]``'s scan input);
       slew 289.0 ps worst of 320; clock-pin slew 20.3 ps (TT); port skew
       32.4 ps at SS of 44.4; IR VDD 1.246% (output942, 284.3, 123.4 um),
       VDD_RING 1.152% (u_tile_4's pins, 289.2, 29.9 um), VSS 1.706%
       (output845, 209.2, 123.7 um), against 1.8%; power 43.83 mW (storm,
       TT, tiles at 4.242 mW each); die 41,803 um2 of 43,000; DRC: 0
       outside the 17 stock-block rules, on the 89 of 442 windows that the
       tool draws for a die of this size; LVS pass (tiles traced to their
       pins); mutants 29 of 30 (survivor: bit 1 of tile 4's window counter,
       equivalent at the ports) and 20 of 20; coverage 339 of 339 lines,
       166 of 166 branches
   * - both
     - record
     - every recorded figure within 2% of runs/signoff.csv (runs tile6 and
       top6); top hold moved from +10.0 ps to +1.6 ps and setup from
       +12.7 ps to +27.9 ps, both inside the 17.8 ps allowed

Project checks
--------------

``make checks`` on the final netlists of rel2, all passed:

- flat timing (both netlists, SPEF of each copy): setup +15.0 ps (func, SS),
  hold +1.6 ps (FF); skew over all 26,916 core registers 66.0 ps at SS and
  48.3 ps at FF; worst ring hop 31.0 ps at SS and 28.0 ps at FF; worst hop
  setup +78.2 ps, hold +31.1 ps. Port budgets count from a mean arrival of
  486.4 ps at SS over every register;
- scan shift: 2 tile chains (longest 1,606) and 19 top chains, none failing;
- four-state reset: 0 unknown control outputs over 126 edges;
- power cycle (Icarus, four-state, final netlists): 1,911 invalidations,
  137 syncs, 3,971 samples (716 with the rail off), 0 unknown, 0 lost,
  0 early completions, 2 power-ups;
- clamps: 811, 0 faults, worst 3.2 um from the tile pin; tile outputs:
  1,592 checked, 0 violations;
- targets: tile utilization 57.98%, aspect 1.498, SLVT 1.1% (tile) and
  0.8% (top), channels 5.394 um;
- UPF of both levels against the final netlists: 0 faults.

Static IR at 1.25 times storm (scripts/ir_storm_scaled.py on the two
sign-off runs; static drop is linear in current, so each storm figure is
multiplied by 1.25): tile VDD_RING 0.225%, VSS 0.254%; top VDD 1.557%,
VDD_RING 1.441%, VSS 2.133%; levels added VDD 1.557%, VDD_RING 1.666%,
VSS 2.133% (2.387% if the worst of each level are added wherever they
are), against 3%. scripts/storm_activity.py on the same runs: match flag
up on 98.5% to 98.7% of cycles at each stop and on at least 98.0% of each
stop's link-valid time, one flit per
invalidation at every hop, 0.499 L3 toggles a bit a cycle, 100% of pins
annotated.

Views
-----

``make views``: 11 files of the tile and 13 of the top under build/views,
each manifest checked (0 faults, commit e8055bc); the L3 pin order generated
from the final top DEF matches doc/l3_pin_order.rst.

Release runs
------------

``signoff run --release`` on the build of rel2, each with its own --out:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - tile (rel2-tile-release)
     - SIGNOFF PASS with the release bars, 28 checks passed; not
       applicable: frozen, macros, antenna, rebuilt, levels, faults. The
       figures equal those of the run in make signoff.
   * - top (rel2-top-release)
     - SIGNOFF PASS with the release bars, 30 checks passed; not
       applicable: frozen, antenna, rebuilt, faults. The figures equal those
       of the run in make signoff.

runs/signoff.csv was then written with ``--record`` by two further runs
on the same build (rel2-tile-record and rel2-top-record, each SIGNOFF PASS
with the record check left out, as the tool does when it records), so
that the recorded figures are those of the release.

.. figure:: img/ivh_top_final.png

   The final top of rel2.

.. figure:: img/ivh_tile_final.png

   The final tile of rel2.
