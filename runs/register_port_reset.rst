Register port under rst_n, and IR at 1.25 times storm in make signoff
=====================================================================

The register port's ``clk`` side used to be cleared by the core reset. An
acknowledge raised just before ``rst_n`` could already be in the ``cfg_clk``
synchronizer when the reset cleared it, so the ``cfg_clk`` side still
captured ``read_data``. The clearing had also dropped the request
synchronizer, so the ``clk`` side carried the same access out again after
the reset and reloaded ``read_data`` while it was being captured. In
silicon this is a setup or hold miss on an asynchronous path: ``cfg_rdata``
can be a mix of two values while ``cfg_ack`` looks correct. Two-state
simulation at the ports never shows it.

We now hold the handshake in reset instead of clearing it (commit 60b86c5).
Neither synchronizer is reset, the acknowledge can only fall in reset (once
the request has fallen), and an access not yet carried out waits for the
first ``clk`` edge out of reset. Every access is carried out once, and the
held request fields are read only at that access. Two simulation assertions
in ``ivh_cfg_regs`` watch the crossing: ``read_data`` must not change within
a ``cfg_clk`` cycle of its capture, and the held fields must not change
within a ``clk`` cycle of their access. With no instance left that drives
the synchronizer's reset, ``ivh_sync2`` lost its reset port (acaf1a7).

The static IR target at 1.25 times storm power, both levels added, had been
judged only by scripts run by hand, and ir_storm_scaled.py read fixed result
folders of early runs by default. ``make check-storm-ir`` now runs
storm_activity.py and ir_storm_scaled.py on the two sign-off runs of the same
build, and ``make signoff`` runs it after them (ffaf690).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - bench-pre
     - 7719034 with the assertions added
     - the locked bench (with its new sweep of ``rst_n`` against a read) on
       the old handshake
     - FAIL in ``test=resets``, phase "rst_n against a read", at 4,154 ns:
       "read_data reloaded within a cfg_clk cycle of its capture"; every
       other run passed
   * - func1
     - 60b86c5
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the top
     - all passed; 15 of 15 bench runs
   * - rel13
     - ffaf690
     - ``make signoff`` from an empty build folder (8 threads, 75 minutes)
     - exit 0: SIGNOFF PASS at both levels, check-storm-ir and every project
       check passed. The tile's coverage listed the dead reset branch of
       ``ivh_sync2`` (97.6% of lines, above the bar), which led to acaf1a7
   * - rel14
     - acaf1a7
     - ``make signoff`` from an empty build folder (8 threads)
     - exit 2: tile SIGNOFF PASS; top SIGNOFF FAIL on routing alone, one
       Metal_Spacing marker on M7 (below); every other check passed
   * - dev15
     - aa89916, 897b3d4
     - the top's ECO again on rel14's routed top, with ECO nets kept off M7
     - sign-off ``--only routing,slack``: passed, 0 markers, setup +46.2 ps,
       hold +9.4 ps. The ECO's own figures on extracted wires: round 1
       -4.3 ps setup, round 2 +25.0 ps
   * - rel15
     - 897b3d4
     - ``make signoff`` from an empty build folder (8 threads)
     - exit 0 in 68 minutes: SIGNOFF PASS at both levels (28 and 30
       checks), check-storm-ir and every project check passed, views built
       with their manifests matched at 897b3d4. The top's ECO repeated
       dev15's figures exactly

rel14's marker, from the top's routing check::

   fail rules/Metal_Spacing/M7: 1 in .../routing/violations.txt:
     clknet_clkroot_drive2261 and net2242 at 11.440 73.226 um

The trunk's wire there is 0.16 um wide on M7, which the width table holds
to 0.072 um of spacing, and net2242 ran 0.032 um beside it. net2242 had no
M7 wire after routing. The ECO's routing put it there, and neither the
router nor a ``check_drc`` in the flow's database reported it. The ECO now
gives the global router no capacity on M7 at the top, so the nets that it
routes again are guided below the wide wires (897b3d4). A first try that
cut the routing range to M6 (aa89916) stopped the router on DRT-0155,
because nets that keep their wires have guides on M7.

Before and after
----------------

Sign-off at TT on the storm workload unless stated. rel12 is release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel12)
     - rel15
   * - Tile setup SS / hold FF
     - +2.5 / +9.6 ps
     - +2.5 / +9.6 ps (the same tile)
   * - Top setup SS / hold FF
     - +42.5 / +4.0 ps
     - +46.2 / +9.4 ps
   * - Flat setup SS / hold FF
     - +26.0 / +4.0 ps
     - +26.0 / +9.4 ps
   * - Flat skew SS / FF; worst hop SS / FF
     - 39.8 / 45.4; 34.7 / 20.8 ps
     - 42.6 / 38.5; 36.8 / 20.5 ps
   * - Mean ``clk`` arrival, all core registers, flat, SS / FF
     - 281.1 / 189.9 ps
     - 287.1 / 193.1 ps
   * - Top power with tiles / top clock power
     - 40.56 / 1.249 mW
     - 40.64 / 1.251 mW
   * - Static IR of the top, VDD / VDD_RING / VSS
     - 1.21 / 1.07 / 1.66%
     - 1.22 / 1.07 / 1.66%
   * - IR at 1.25 x storm, levels added
     - 1.52 / 1.76 / 2.08% (by hand)
     - 1.52 / 1.76 / 2.07% (``make check-storm-ir``)
   * - Worst data slew, tile / top
     - 307.6 / 275.5 ps
     - 307.6 / 285.4 ps
   * - Top clock slew TT / port skew SS
     - 32.0 / 18.2 ps
     - 30.5 / 26.4 ps
   * - Top cell area
     - 1,326.3 um2
     - 1,337.9 um2
   * - Top coverage; mutants
     - 100% lines and branches; 29 of 30, 20 of 20
     - 100% (350 lines, 168 branches); 29 of 30, 20 of 20

The top's worst hold moved to the L3 output stage's scan path
(``l3_out_data[150]`` to ``l3_out_data[122]``), and its worst setup is a
clamp enable to ``ring_seq[120]``. The worst hop skew rose to 36.8 ps at SS,
on ``home_to_stop0``, within its 40 ps. The top is a new placement of a
netlist that changed by the register port's few cells, so these moves are
placement noise, not a change of design.

From check-storm-ir in rel15::

   added  VDD_RING       9.86    1.409     12.32    1.761   u_tile_4 pins 7.47 mV + tile 2.39 mV
   added  VSS           11.62    1.660     14.52    2.074   always-on, output845
   PASSED: every net at each level and added is within 3.0% at 1.25 times storm power

What failed or went unchecked
-----------------------------

- The locked testbench powers up with ``rst_n`` and ``cfg_rst_n`` released
  together after 8 ``clk`` cycles, about 1.4 ``cfg_clk`` cycles. That is
  shorter than the interface now asks (``rst_n`` no earlier than the fourth
  ``cfg_clk`` edge after ``cfg_rst_n`` falls). RTL simulation starts from
  zeros, so the handshake is already idle. The gate-level runs from random
  starts and from all ones passed, but no run starts with the request level
  up, which is the state that would carry out an access of its own.
- The assertions compare counts of accesses and request starts at clock
  edges. They see a reload or a change within one cycle of the other clock,
  not a real setup or hold window, and they run on the RTL only.
- ``make checks-bad`` was not run as a whole. Its three new cases were run
  on rel13's build and exited as expected: storm_activity.py with a 0.6
  toggle floor (1, "l3_in_data toggles 0.499 a bit a cycle, below 0.6"),
  ir_storm_scaled.py with a 1% limit (1, six MISS lines) and with the two
  runs swapped (2).
- The tile's ECO still routes on M6, where its root's 0.16 um wire lies.
  No tile sign-off has reported a marker there, but the same router
  weakness could place a wire beside it.

Power-up order in the locked testbench (run dev16)
--------------------------------------------------

The locked testbench's ``power_on`` now holds ``rst_n`` until the fourth
``cfg_clk`` edge after ``cfg_rst_n`` falls, the interface's power-up order;
before, it released both resets after 8 ``clk`` cycles (first item above).
With that order ``cfg_rst_n`` lowers the request level, and the level passes
the ``clk`` synchronizer, before the ``clk`` domain leaves reset
(Bombarral-IVH plan, section Register port). This follows from the port's
design; no run was made that starts with the request level up. Commit
73913fe takes the new bench and changes no RTL. Run dev16 was ``signoff
run`` at both levels at that commit on rel15's build:

- tile: SIGNOFF PASS (28 checks): bench 14 of 14, gate-level 22 of 22,
  setup +2.5 ps, hold +9.6 ps, 3.910 mW (3.930 mW in rel15, from the new
  bench's activity);
- top: SIGNOFF PASS (30 checks): bench 15 of 15, gate-level 22 of 22,
  100% lines and branches, mutants 29 of 30 and 20 of 20, setup +46.2 ps,
  hold +9.4 ps, 40.66 mW with the tiles;
- ``make check-storm-ir`` on those two runs: storm workload confirmed,
  added IR at 1.25 x storm 1.53 / 1.76 / 2.08% (VDD / VDD_RING / VSS).

``make checks`` and ``make views`` do not read the testbench and were not
run again.

