Runs
====

One row for each run that decided something. WNS and TNS are setup at SS,
hold is the worst hold slack at FF, all in ps. Before the clock tree is built
the clocks are ideal and hold is not yet repaired, so placed hold figures are
for information only. Area is the standard-cell area without taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 705402a
     - tile
     - placed
     - -67.0
     - -67.0
     - -36.4
     - n/a
     - n/a
     - 1879.8
     - trial_placement
   * - place-1
     - 705402a
     - top
     - placed
     - +9.0
     - 0
     - +6.8
     - n/a
     - n/a
     - 1230.4
     - trial_placement
   * - place-2
     - 4a2bcbe
     - tile
     - placed
     - -44.1
     - -44.1
     - -36.2
     - n/a
     - n/a
     - 1875.1
     - trial_placement
   * - place-2
     - 4a2bcbe
     - top
     - placed
     - +11.8
     - 0
     - +4.1
     - n/a
     - n/a
     - 1150.4
     - trial_placement
   * - place-3
     - 27c28c1
     - tile
     - placed
     - +25.8
     - 0
     - -36.2
     - n/a
     - n/a
     - 1870.6
     - trial_placement
   * - route-1
     - 88b55c6
     - tile
     - clock tree
     - -36.3
     - -67.9
     - -9.0
     - n/a
     - n/a
     - 2182.2
     - first_route
   * - route-1
     - 88b55c6
     - tile
     - global route
     - -43.9
     - -412.6
     - -13.6
     - 0
     - n/a
     - n/a
     - first_route
   * - route-1
     - 88b55c6
     - tile
     - final, extracted
     - -43.1
     - -823.8
     - -8.0
     - 0
     - 0
     - 2190.3
     - first_route
   * - route-1
     - 88b55c6
     - top
     - placed, clamps at pins
     - -81.6
     - -8215.5
     - +4.3
     - n/a
     - n/a
     - 1160.5
     - first_route
   * - route-1
     - 88b55c6
     - top
     - clock tree
     - -99.5
     - -9545.6
     - +9.7
     - n/a
     - n/a
     - 1278.7
     - first_route
   * - place-4
     - 88b55c6
     - top
     - placed, clamps at pins
     - +6.8
     - 0
     - +4.3
     - n/a
     - n/a
     - 1159.4
     - first_route
   * - route-2
     - 043a2f7
     - tile
     - placed
     - +26.3
     - 0
     - -36.0
     - n/a
     - n/a
     - 1939.1
     - route_2
   * - route-2
     - 043a2f7
     - tile
     - clock tree
     - +3.3
     - 0
     - +7.7
     - n/a
     - n/a
     - 2227.6
     - route_2
   * - route-2
     - 043a2f7
     - tile
     - global route
     - -10.7
     - -15.8
     - +7.0
     - 0
     - n/a
     - n/a
     - route_2
   * - route-2
     - 043a2f7
     - tile
     - final, extracted
     - -17.5
     - -29.0
     - +6.0
     - 0
     - 0
     - 2248.1
     - route_2
   * - route-2
     - 3df653c
     - tile
     - after ECO, extracted
     - +5.1
     - 0
     - +10.0
     - 0
     - 0
     - 2253.6
     - route_2
   * - route-2
     - 3dedc5a
     - top
     - placed
     - +10.1
     - 0
     - +4.2
     - n/a
     - n/a
     - 1200.3
     - route_2
   * - route-2
     - 3dedc5a
     - top
     - clock tree, balanced
     - -9.7
     - -738.5
     - +9.7
     - n/a
     - n/a
     - 1313.0
     - route_2
   * - route-2
     - 34c0d25
     - top
     - global route again after repair
     - -12.0
     - -22.1
     - +6.2
     - 0
     - n/a
     - n/a
     - route_2
   * - route-2
     - 3c9ccdc
     - top
     - final, extracted
     - -35.9
     - -606.8
     - +10.2
     - 0
     - 1625
     - 1314.2
     - route_2
   * - route-3
     - 3bd457b
     - top
     - placed
     - +12.7
     - 0
     - +4.6
     - n/a
     - n/a
     - 1230.0
     - route_3
   * - route-3
     - 3bd457b
     - top
     - clock tree, balanced
     - +3.3
     - 0
     - +4.8
     - n/a
     - n/a
     - 1423.2
     - route_3
   * - route-3
     - 3bd457b
     - top
     - global route again after repair
     - -2.2
     - -3.5
     - n/a
     - 0
     - n/a
     - n/a
     - route_3
   * - route-3
     - 3bd457b
     - top
     - final, extracted
     - -7.0
     - -7.0
     - +5.8
     - 0
     - 0
     - 1443.7
     - route_3
   * - route-3
     - 0404acf
     - top
     - after ECO 1, extracted
     - +6.5
     - 0
     - +6.0
     - 0
     - 0
     - 1455.7
     - route_3
   * - route-3
     - c67da5e
     - top
     - after ECO 3 (clock stages), extracted
     - +23.1
     - 0
     - +10.0
     - 0
     - 0
     - 1458.2
     - route_3
   * - route-3
     - 9e75288
     - top
     - after ECO 4 (fanout 32), extracted
     - +23.1
     - 0
     - +10.0
     - 0
     - 0
     - 1460.9
     - route_3
   * - route-3
     - fc0fa49
     - top
     - after ECO 5 (tile-input margin), extracted; run top7 (timing only): +25.4 ps setup, +10.1 ps hold
     - +28.6
     - 0
     - +10.1
     - 0
     - n/a
     - 1471.0
     - release_1_0
   * - rel1
     - fc0fa49
     - tile
     - make signoff from an empty build folder; stopped at the tile's views
     - +20.0
     - 0
     - +10.0
     - 0
     - n/a
     - 2253.9
     - release_1_0
   * - rel2
     - e8055bc
     - tile
     - make signoff from an empty build folder, after ECO, extracted
     - +20.0
     - 0
     - +10.0
     - 0
     - 0
     - 2253.9
     - release_1_0
   * - rel2
     - e8055bc
     - top
     - make signoff from an empty build folder, after ECO, extracted
     - +27.9
     - 0
     - +1.6
     - 0
     - 0
     - 1455.0
     - release_1_0
   * - rel3
     - 2840d3b
     - tile
     - make signoff from an empty build folder, after ECO, extracted; its own sign-off run failed routing (13 spacing markers beside the wide trunk on M4 and M5) and slew (4 pins at 322 to 323 ps); stopped by hand
     - +19.8
     - 0
     - +9.1
     - 0
     - 13
     - 2225.0
     - clock_trees
   * - rel4
     - 2a1dfa3
     - tile
     - make signoff from an empty build folder; final before ECO, extracted; the ECO stopped in detailed routing (DRT-1231)
     - -26.1
     - -194.9
     - -4.8
     - 0
     - n/a
     - 2172.1
     - clock_trees
   * - rel5
     - 441426e
     - tile
     - make signoff from an empty build folder, after ECO (full rerouting after DRT-1231), extracted; sign-off run rel5-tile: setup -22.7 ps
     - -10.9
     - -25.1
     - +8.4
     - 0
     - 0
     - 2203.2
     - clock_trees

   * - rel5
     - 441426e
     - top
     - make signoff from an empty build folder; global routing stopped with GRT-0228 (spacing rule on the pin nets)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1370.8
     - clock_trees
   * - rel5
     - 015735c (by hand)
     - top
     - rel5's tree stage with the pin-net rules removed; global routing did not converge (stopped after 84 extra iterations)
     - n/a
     - n/a
     - n/a
     - not converged
     - n/a
     - 1370.8
     - clock_trees
   * - dev6
     - b9a055f (by stages)
     - tile
     - fresh build folder, after the ECO (the named pin's nets routed again after DRT-1231, parasitics before the SDC, check extraction in its own session); sign-off run dev6-tile: every check but the record passed
     - +2.5
     - 0
     - +9.6
     - 0
     - 0
     - 2190.1
     - clock_trees
   * - rel6
     - b9a055f
     - both
     - make signoff from an empty build folder; the tile came out as dev6's, figure for figure; stopped in the top's routing once dev6's top ECO had stopped on GRT-0116
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock_trees
   * - rel7 to rel9
     - d6f7213, c32557c, 8ca08de
     - both
     - make signoff from an empty build folder, each stopped before the top's ECO once dev6 had found the next fault in the ECO's second round (router markers, wires lost at threshold swaps, EST-0104)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock_trees
   * - rel10
     - 247c292
     - tile
     - make signoff from an empty build folder, after ECO (one round), extracted; sign-off: every check but the record passed (SIGNOFF OPEN)
     - +2.5
     - 0
     - +9.6
     - 0
     - 0
     - 2190.1
     - clock_trees
   * - rel10
     - 247c292
     - top
     - make signoff from an empty build folder, after ECO (two rounds); sign-off: setup +49.7, hold +9.0; failed clocks (one wide leaf), routing (ten spacing markers beside the trunk) and record; make checks passed (flat setup +26.0, hold +8.5)
     - +49.7
     - 0
     - +9.0
     - 0
     - 10 (routing check)
     - 1326.0
     - clock_trees
   * - dev6-top
     - 4a36970 (by stages)
     - top
     - from the tree stage in dev6's build folder on rel10's tile views, after ECO (two rounds); sign-off --only clocks, routing, slack, power: routing passed, port skew 38.9 ps, one clock pin at 61.3 ps of slew at TT (limit 60)
     - +13.4
     - 0
     - +5.7
     - 0
     - 0
     - n/a
     - clock_trees
   * - dev7-top
     - faee603 (by stages)
     - top
     - from the tree stage in dev6's build folder on rel10's tile views, hold-buffer delay stages, LVT leaves and taps, compact leaves, after ECO (two rounds); sign-off --only clocks, routing, slack, power: all passed, clock slew 31.0 ps at TT, port skew 21.7 ps, clock_power_mw 1.252
     - +49.5
     - 0
     - +9.3
     - 0
     - 0
     - n/a
     - clock_trees
   * - rel11
     - faee603
     - tile
     - make signoff from an empty build folder, after ECO; sign-off: SIGNOFF OPEN, the record open (release 1.0's figures)
     - +2.5
     - 0
     - +9.6
     - 0
     - 0
     - 2190.1
     - clock_trees
   * - rel11
     - faee603
     - top
     - make signoff from an empty build folder, after ECO (two rounds, one clock stage on every tile pin); sign-off: SIGNOFF FAIL on the stale pending row of the clocks only; flat timing failed (hop skew 49.2 ps at FF, stop 7 to home)
     - +54.4
     - 0
     - +9.3
     - 0
     - 0
     - 1349.7
     - clock_trees
   * - rel11-tile-record, rel11-top-record
     - 26b2cb3 (rel11's build)
     - both
     - signoff run --record: SIGNOFF PASS at both levels (27 and 29 checks); runs/signoff.csv renewed
     - +2.5 / +54.4
     - 0
     - +9.6 / +9.3
     - 0
     - 0
     - 2190.1 / 1349.7
     - clock_trees
   * - dev8-top
     - a942e0e (by stages)
     - top
     - from the tree stage in dev6's build folder on rel10's tile views, every register group with its leaf, ECO's clock step on both corners (no stage), after ECO (two rounds); sign-off --only clocks, slack, power: all passed, clock_power_mw 1.253; flat timing passed (hop skew 32.4 ps SS, 22.6 ps FF)
     - +42.5
     - 0
     - +9.6
     - 0
     - n/a
     - n/a
     - clock_trees
   * - rel12
     - a942e0e
     - tile
     - release 1.1: make signoff from an empty build folder, after ECO; SIGNOFF PASS (28 checks); --release: SIGNOFF PASS (rel12-tile-release)
     - +2.5
     - 0
     - +9.6
     - 0
     - 0
     - 2190.1
     - release_1_1
   * - rel12
     - a942e0e
     - top
     - release 1.1: make signoff from an empty build folder, after ECO (two rounds, no clock stage); SIGNOFF PASS (30 checks); make checks passed (flat setup +26.0, hold +4.0, hop skew 34.7 / 20.8 ps); --release: SIGNOFF PASS (rel12-top-release)
     - +42.5
     - 0
     - +4.0
     - 0
     - 0
     - 1326.3
     - release_1_1
   * - rel13
     - ffaf690
     - tile
     - make signoff from an empty build folder, after ECO; SIGNOFF PASS (28 checks); coverage listed the dead reset branch of ivh_sync2
     - +2.5
     - 0
     - +9.6
     - 0
     - 0
     - 2190.1
     - register_port_reset
   * - rel13
     - ffaf690
     - top
     - make signoff from an empty build folder, register port held in reset, after ECO (two rounds); SIGNOFF PASS (30 checks); check-storm-ir and make checks passed (flat setup +26.0, hold +6.1)
     - +42.6
     - 0
     - +6.1
     - 0
     - 0
     - 1338.5
     - register_port_reset
   * - rel14
     - acaf1a7
     - tile
     - make signoff from an empty build folder, after ECO; SIGNOFF PASS (28 checks)
     - +2.5
     - 0
     - +9.6
     - 0
     - 0
     - 2190.1
     - register_port_reset
   * - rel14
     - acaf1a7
     - top
     - make signoff from an empty build folder, after ECO (two rounds); SIGNOFF FAIL on routing alone: one Metal_Spacing marker on M7 beside the trunk's wide wire
     - +46.0
     - 0
     - +9.4
     - 0
     - 1 (routing)
     - 1337.9
     - register_port_reset
   * - dev15
     - 897b3d4
     - top
     - the ECO again on rel14's routed top with no global routing room on M7 (two rounds); sign-off --only routing, slack: passed
     - +46.2
     - 0
     - +9.4
     - 0
     - 0
     - n/a
     - register_port_reset
   * - rel15
     - 897b3d4
     - tile
     - make signoff from an empty build folder, after ECO; SIGNOFF PASS (28 checks)
     - +2.5
     - 0
     - +9.6
     - 0
     - 0
     - 2190.1
     - register_port_reset
   * - rel15
     - 897b3d4
     - top
     - make signoff from an empty build folder, after ECO (two rounds, no global routing room on M7); SIGNOFF PASS (30 checks); check-storm-ir passed (1.25 x storm, added: 1.52 / 1.76 / 2.07%); make checks passed (flat setup +26.0, hold +9.4, hop skew 36.8 / 20.5 ps)
     - +46.2
     - 0
     - +9.4
     - 0
     - 0
     - 1337.9
     - register_port_reset
   * - dev16
     - 73913fe
     - tile
     - signoff run on rel15's build (same RTL and layout) with the locked bench's new power-up order; SIGNOFF PASS (28 checks), bench 14 of 14, gate-level 22 of 22, power 3.910 mW
     - +2.5
     - 0
     - +9.6
     - 0
     - 0
     - 2190.1
     - register_port_reset
   * - dev16
     - 73913fe
     - top
     - signoff run on rel15's build with the locked bench's new power-up order; SIGNOFF PASS (30 checks), bench 15 of 15, gate-level 22 of 22, mutants 29 of 30 and 20 of 20, power 40.66 mW; check-storm-ir on the two runs passed (added 1.53 / 1.76 / 2.08%)
     - +46.2
     - 0
     - +9.4
     - 0
     - 0
     - 1337.9
     - register_port_reset
