Second route of both levels
===========================

The first run of both levels from a clean build folder to GDS, on a new build
machine, with the fixes that the first route and the tile's first sign-off
run called for. The tile ran with 8 threads, the top with 6 and then 8, setup
at SS and hold at SS and FF with 27 ps and 8 ps of uncertainty and 5% derates.

Tile
----

Three changes went in before the tile was built again:

* The skid clock gate is enabled by the registered ``ring_in_ready`` instead
  of the capture term from ``ring_in_valid``, which missed setup by 39.3 ps
  at the gate, clocked about 130 ps before its flip-flops.
* The hold pad of a ring hop moved from the receiving tile's inputs to the
  sending tile's outputs (ring inputs ``-min 0``, ring outputs ``-min -40``).
  The receiver's valid path has 230 ps at SS and had no room for 48 ps of pads
  at FF.
* The flow releases ``scan_enable`` and ``test_mode`` from case analysis after
  each ``read_sdc`` and sets a false path from both ports, so that
  ``repair_design`` builds a tree on ``scan_enable`` without timing it as
  single-cycle data. The first route had no tree on it (58 ns of slew).

Global routing had no overflow (the tile's layers at 50% of their derated
capacity). Detailed routing took 17 minutes on 8 threads and ended with no
violation. On the extracted parasitics setup missed by 17.5 ps at SS, on
three clock-gate enables driven from ``agent_enable``::

   Startpoint: agent_enable (input port clocked by clk)
   Endpoint: u_agent_table.g_entry[26].u_entry_gate.u_icg
        1   11.4  144.1   66.4  890.3 ^ _10977_/Y (INVx1_ASAP7_75t_L)
                             -17.5   slack (VIOLATED)

The ECO stage (``make eco-tile``) repaired on the extracted parasitics. Its
first try stopped at the fill check, because an inverter upsized in place
stayed LOCKED and overlapped a flip-flop::

   u_agent_table.write_pointer\[4\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) overlaps _10977_ (INVx2_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

Resized cells are now freed before legalization. The second try resized 6
cells, inserted 76 hold buffers, routed 160 nets again and ended with no
routing or antenna violation.

.. list-table::
   :header-rows: 1

   * - Tile
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - DRC
     - Instances
     - Area (um2)
   * - placed
     - +26.3
     - 0
     - -36.0 (ideal clock)
     - n/a
     - n/a
     - 9,831
     - 1,939.1
   * - clock tree
     - +3.3
     - 0
     - +7.7
     - n/a
     - n/a
     - 12,988
     - 2,227.6
   * - global route, repaired
     - -10.7
     - -15.8
     - +7.0 (worst corner)
     - 0
     - n/a
     - n/a
     - n/a
   * - final, extracted
     - -17.5
     - -29.0
     - +6.0
     - 0
     - 0
     - 13,268
     - 2,248.1
   * - after ECO, extracted
     - +5.1
     - 0
     - +10.0
     - 0
     - 0
     - 13,344
     - 2,253.6

The routed tile is in ``img/ivh_tile_final.png``.

Tile sign-off
-------------

``signoff run signoff/ivh_tile.toml`` on the tile after the ECO (run tile2)
failed only hold in the shift mode, -26.3 ps at FF on ``ring_in_valid``,
because the shift SDC still had the old ring budgets::

   hold/shift/FF | -0.026328 ns (at least 0), ring_in_valid to u_stop_ring.select_up$_DFF_P_/D; 190 of 6456 endpoints miss

The shift SDC now has the functional mode's ring budgets, and ``--only
slack,electrical`` passed (30 of 30 and 13 of 13). The next whole run
(tile3, with ``--record``) wrote runs/signoff.csv and failed only gatesim,
because the bench had gained the check of the number window described below
while the sequencer was not yet fixed. With the fix ``--only gatesim``
passed (22 of 22).

Number window
-------------

The bench's new check of the number window failed on the RTL::

   BENCH FAIL NEXT_SEQUENCE 00004cee with a sync of stamp 0ced waiting, expected 4ced (edge 20809, 18478800, number window)

The sequencer registered its hold from the distance before the number taken
in the same cycle, so one more invalidation got a number. The hold is now
registered from the distance after it, and the bench passes (15 of 15).

Top
---

The top was first run on the tile views of the tile's clock-tree stage,
while the tile routed, to find what its own tree and routing need.

Clock balance
   The builder balances the tile clock pins against the home registers on
   the insertion delay in the tile's Liberty, but the tile flip-flops still
   landed 80 to 134 ps after the home ring registers, and tiles 0 and 1 were
   54 ps apart. A step after the tree (flow/balance_tiles.tcl) measures the
   home ring registers, which launch and capture the hops to stops 0 and 7,
   and puts clock buffers in front of the tile pins that arrive early. With
   it the tile flip-flops of the last run sit at 489 to 506 ps at SS, against
   498 ps at the 460 home ring registers::

      BALANCE home ring registers 460 at 497.9 ps, tile insertion 189.2 ps, target 504.2 ps
      BALANCE u_tile_1/clk flip-flops 451.7 ps, 1 stages, now 489.1 ps
      BALANCE u_tile_2/clk flip-flops 457.4 ps, 2 stages, now 505.8 ps

Routing resources
   With the tile's layer adjustments, global routing had no overflow but
   setup read -594.2 ps and hold -125.1 ps on the routed wires, with slews up
   to 1.3 ns. The guides showed detours: a net between cells 37 um apart at
   the west edge ran 345 um, up the west column beside tile 0, along the
   north edge and back down the channel between tiles 0 and 1. At the height
   of tile 0's lowest ring pins the 12.4 um west column carried 485 nets
   (the ingress ports north of the spine and their buffers among them) on
   236 M3, 202 M5 and 130 M7 guides, against about 206 M3 and 206 M5 tracks
   left by adjustments of 0.4 and 0.2. With M3 at 0.2 and M4 to M7 at 0.1 the
   same database read -79.6 ps and +1.2 ps.

Repair on routed wires
   Incremental routing inside ``repair_timing`` stopped the top twice::

      [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (363, 92) usage=65534 limit=3400
      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (229, 5) usage=65535 limit=3300

   The top now repairs on its first routes and is routed again in full.
   Repair took the worst setup from -80.1 to -16.6 ps on the first routes,
   but the new routes read -28.5 ps, so the top takes a second round.

Long wires
   Of the guides of nets longer than 60 um, 40% of the horizontal length was
   on M2, whose resistance is more than twice M4's. Holding back 0.6 of M2
   moved a third of it to M4 and M6, and the same database read -76.7 ps
   before repair instead of -86.4 ps.

Top run
   The top was then built again on the routed tile's views, from synthesis
   of the fixed sequencer, with the tree balance, the new layer adjustments,
   resistance-aware global routing and the separate reroute session. After
   the reroute setup read -12.0 ps at SS (TNS -22 ps) with no overflow.
   Detailed routing on 12 threads went from 4,501 to 1,412 violations in six
   iterations of 4 to 10 minutes each, too slowly to finish in the session,
   so it ran again with ``DRT_END_ITER=3`` on 14 threads and stopped after
   four iterations (0 to 3) with 1,625 violations, spread over M2 to M5::

      Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
      Short                0    114     12    143      6     95      3     49      1     24      1      5
      eolKeepOut           0    123      0    181      0    273      0     99      0     18      0     12

   The antenna check found no violation. Fill, GDS and extraction followed
   (``make final-top``).

.. list-table::
   :header-rows: 1

   * - Top
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - DRC
     - Instances
     - Area (um2)
   * - placed
     - +10.1
     - 0
     - +4.2 (ideal clock)
     - n/a
     - n/a
     - 10,636
     - 1,200.3
   * - clock tree, balanced
     - -9.7
     - -738.5
     - +9.7
     - n/a
     - n/a
     - 11,924
     - 1,313.0
   * - global route, before repair
     - -53.0
     - -882
     - +7.1 (worst corner)
     - 0
     - n/a
     - n/a
     - n/a
   * - global route again after repair
     - -12.0
     - -22.1
     - +6.2 (worst corner)
     - 0
     - n/a
     - n/a
     - n/a
   * - final, extracted
     - -35.9
     - -606.8
     - +10.2
     - 0
     - 1,625
     - 11,936
     - 1,314.2

The worst setup paths all start at the core reset synchronizer and pass the
reset term of the clamp enable, ``(clamp_open & ~reset) | test_mode``,
through the clamp of stop 0's ready into the home node::

   u_reset_sync_core.stage2$_DFF_P_/CLK        515.0
   u_clamp_stop0_ready.u_and/Y                 813.7
   place1170/Y (BUFx3_ASAP7_75t_SL)           1266.9
   ring_payload[569]$_DFF_P_/D                1372.6   slack -35.9

When the reset synchronizer releases, ``clamp_open`` is still 0, and when it
asserts, the home node's registers are reset in the next cycle, so these
paths may be false. No exception is set, because none has a proof or a
bench assertion yet, and the ECO stage was not run on the top, since its
detailed routing would have to work through the 1,625 violations as well.
The routed top is in ``img/ivh_top_final.png``.

Top sign-off
------------

``signoff run signoff/ivh_top.toml`` on the routed top (run top1, commit
3c9ccdc) passed lock, placement, size, design, equiv, rtl, parasitics, grid,
corners, bench, coverage, mutants, gatesim, macros, exceptions, clocks,
constrained, sdc and power, and failed::

   slack        setup/func/SS: -0.035912 ns, u_reset_sync_core.stage2$_DFF_P_/QN to ring_payload[569]$_DFF_P_/D; 63 of 3466 endpoints miss
                output_setup/func/SS: -0.005222 ns, u_reset_sync_core.stage2$_DFF_P_/QN to scan_out[9]
                setup/ring_off/SS: -0.009747 ns, completion_ready to u_completion.entry[1][16]$_DFF_P_/D
   electrical   slew/func/SS: 49 pins over; worst _6815_/A 0.4279 ns (at most 0.32)
   routing      rules/Lef58EolKeepOut/M4: 273 ... VDD and net1126 at 6.272 75.351 um
   lvs          shorts: 51 shorts: VDD to VSS to _0456_ to _0461_, ...
   ir           drop/VDD: 2.3111 % (at most 1.8), 16.2 mV at hold4219 (10.179, 79.65)
                drop/VSS: 1.8753 % (at most 1.8), 13.1 mV at clkbuf_leaf_53_clk_regs (9.882, 70.74)
   structure    71 unread inputs and 9 constant outputs not listed
   crossings    418 crossings with no [[crossing]] entry
   drc          rule/M4.S.2: 96 of 'Min. horizontal spacing between M4 : 40nm' at (5.32, 82.14) in ivh_top ...
                rule/M9.L.1: 1 of 'Minimum feature length of M9 : 40nm' at (236.42, 70.20) in ivh_top
   record       runs/signoff.csv has no row for ivh_top

The verdict was SIGNOFF FAIL, with 21 checks passed. The power check read
37.1 mW at TT on the bench's storm run.

The routing, LVS and IR misses all sit in the west column beside tile 0,
between the spine and the ingress pins (x 5 to 10 um, y 70 to 81 um). The
structure and crossings misses were configuration: the unread and constant
port bits and the seven groups of crossings are now listed with their
reasons, and ``--only structure,crossings`` passes (7 of 7, 10 of 10).

Project checks
--------------

``make checks`` on the final netlists and SPEF of both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 2 tile chains (longest 1606) and 19 top chains, none failing
   * - four-state reset
     - 0 unknown samples over 126 checked edges
   * - power cycle
     - 1,195 invalidations and 73 syncs, 0 lost, 0 unknown samples on
       always-on outputs
   * - clamps
     - 811 clamps, 0 faults, farthest 5.1 um from its tile pin
   * - targets
     - tile utilization 57.98%, aspect 1.498, channels 5.442 um, SLVT 0.9%
       (tile) and 2.1% (top)
   * - UPF
     - 811 of 811 clamps covered
   * - flat timing
     - miss: setup -35.9 ps at SS, hold -3.4 ps at FF, ring hops at least
       +80.1 ps of setup and +49.0 ps of hold; skew 361.8 ps over the design
       and up to 521.9 ps at a hop

The flat timing's skew figures disagree with the tree: the balance step put
the tile flip-flops at 489 to 506 ps and the home ring registers at 498 ps
at SS, yet the script reads 417 to 522 ps of skew at every hop. The script
takes a hop's skew as the difference between the launch path's source clock
latency and the capture clock delay, and that measure has not yet been
checked against a hand-read path, so the figures stand as misses.

Not checked or not done
-----------------------

* The top's ECO stage was not run, and its detailed routing did not finish.
* No exception covers the reset term of the clamp enable.
* The tile's stages ran before edits that leave them unchanged: the tree
  balance (top only), the top's routing settings and the ECO's resized-cell
  fix, which the tile's ECO run already used. A clean ``make signoff`` will
  build them again.
