Clock trees for release 1.1
===========================

The stock tree builder is replaced at both levels by scripted trees
(Bombarral-IVH floorplan, Clock tree, in the tile and the top). The baseline
of release 1.0 is in runs/clock_baseline.rst. This record covers the trials
at the clock tree stage, the three runs from an empty build folder (rel3,
rel4, rel5) and where release 1.1 stands.

Trials at the clock tree stage
------------------------------

Each tile trial ran the new tree on release 1.0's placed tile and timed it
at SS on the placement estimate. The figure is the mean register arrival
with the tile SDC's port driver, about 27 ps, included.

.. list-table::
   :header-rows: 1

   * - Trial
     - Root, gate, leaf (leaf size)
     - Mean (min to max), ps
     - Note
   * - release 1.0
     - stock builder, ``BUFx12`` H-trees, dummy loads
     - 217.1 (202.9 to 228.5)
     - 12,988 cells after the tree
   * - v1
     - ``BUFx24_L``, ``ICGx2_L``, ``BUFx12_L`` (24)
     - 204.2 (172.3 to 222.5)
     -
   * - v2
     - ``BUFx24_L``, ``ICGx3_L``, ``BUFx12f_L`` (24)
     - 188.6 (162.6 to 202.2)
     - root 55 ps at 84 fF, gate 70 to 79 ps at 69 to 77 ps input slew
   * - v3
     - ``BUFx24_L``, ``ICGx2_L``, ``BUFx8_L`` (16)
     - 214.5 (176.7 to 236.8)
     -
   * - v4
     - ``BUFx24_SL``, ``ICGx5_SL``, ``BUFx12f_SL`` (24)
     - 154.2 (138.1 to 181.1)
     - chosen; 44 ps clock-pin slew
   * - v5
     - as v4 with ``ICGx3_SL`` (32)
     - 154.2 (139.7 to 173.0)
     - 69 ps clock-pin slew
   * - v6
     - as v4 with ``BUFx16f_SL`` (48)
     - 150.2 (132.4 to 165.7)
     - 72 ps clock-pin slew

In v4 the free-running flip-flops came last (167 to 181 ps) behind a
``BUFx4f`` stage, so that stage became ``BUFx12f_ASAP7_75t_SL``. With the
repair after the tree, the tile then had 12,277 cells (711 fewer), setup
+11.7 ps and hold +30.0 ps at SS and +8.1 ps at FF (release 1.0: +3.3 ps,
+20.6 ps and +7.7 ps).

The top's trunk was judged by its arrival at the tile pins, at SS on the
placement estimate:

.. list-table::
   :header-rows: 1

   * - Trunk
     - Tile pins, ps
     - Cause of the next change
   * - root, trunk buffer, gate, tile buffers; far taps on the trunk net
     - 253 to 263
     - the trunk net ran 170 um to the east taps, 43 ps of wire to the gate
   * - east taps on their own buffer beside the gate
     - 242 to 243
     - clock wires estimated on M5
   * - clock nets estimated on M6, where they are routed
     - 224 to 225
     - the nets behind the gate are estimated as signal nets (32 ohm/um)
   * - every net estimated on M6 while balancing
     - 202 to 206
     -

Balancing then took 65 ``BUFx2`` stages of the taps' own, and 19 once taps
on one trunk net shared their first stages. A global and detailed routing
of that top, on the tile's views from its tree stage, had no overflow on
any layer (M6 at 7.75%) and ended with 0 violations, and sign-off's routing
check passed on it.

Runs from an empty build folder
-------------------------------

Each is ``make signoff`` on a clean checkout with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set and an empty home
folder.

rel3 (commit 2840d3b, 8 threads)
   The tile reached its ECO with setup +19.8 ps and hold +9.1 ps at FF, and
   827 hold buffers went in there. The tile's own sign-off run failed two
   checks. Routing found 13 spacing markers on M4 and M5 between the
   0.12 um trunk wire and its neighbours among the crowded clock gates,
   which the router had not reported (``Metal Spacing/M4: _01508_ and
   clknet_clkroot at 32.428 25.236 um``). Four data pins reached 322 to
   323 ps of slew against 320 ps (``place789/A``). The run was stopped. The
   trunk rule is now wide on M6 only and spaced on M4 to M6, and the tile's
   ECO repairs slew with a 10% margin (commit 2a1dfa3).

rel4 (commit 2a1dfa3, 14 threads)
   The tile's ECO stopped in detailed routing::

      [ERROR DRT-1231] Pin u_agent_table.entry_flit\[673\]$_DFF_P_/D does not have access point

   The pin's net had not been touched by the repair, which had placed 357
   hold buffers. The ECO now clears every signal net and routes again when
   this happens (commit 441426e).

rel5 (commit 441426e, 12 threads)
   The tile came out of routing as in rel4, figure for figure, and its ECO
   met DRT-1231 at the same pin. All 11,613 signal nets were routed again,
   to 0 violations, but on new wires: setup ended at -10.9 ps at SS in the
   flow and -22.7 ps in sign-off (``tile_reset`` to
   ``u_agent_table.write_pointer[0]``, 6 of 6,456 endpoints), so the tile
   is not signed off. The top's first global routing then stopped::

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (162, 109) usage=65451 limit=3300

   The rule of spacing alone on the nets to the ``clk`` pin and to the tile
   pins caused it: with those three nets on the default rule, the same
   database routed globally past that point. Those nets now keep the
   default rule (commit after 441426e, not yet run from an empty folder).
   The top was then taken on by hand in rel5's build folder, from its tree
   stage with the three rules removed. Its global routing did not
   converge: after 50 extra iterations to remove overflow it started
   another round, and it was stopped after 84. A trial routing of an
   earlier top (tile views from the tile's tree stage, 19 delay stages,
   taps not split by zone, no leaves for ``cfg_clk``) had converged with no
   overflow. In the new top every clock net is held to M6 and M7, and the
   home region holds about 100 short clock nets (leaves, taps, delay stages
   and the ``cfg_clk`` leaves) and 1,220 clock pins that each need a via
   stack up to M6. The same database, routed with the clock nets on M4 to
   M7 as before, converged after 11 extra iterations with no overflow on
   any layer (M6 at 9.40%), setup -12.6 ps and hold +7.0 ps at FF after
   the repair at global routing. The top's clock nets are back on M4 to
   M7.

The rerouting is the fault, not the repair: the ECO repaired setup from
-26.1 ps to its 20 ps margin on the old wires. A trial of the ECO on rel5's
pre-ECO tile that also cleared the nets of the cells beside each changed
cell in its row (2,710 nets) met DRT-1231 again in the router's second
iteration, at another flip-flop (``u_agent_table.entry_flit[2188]/SI``),
and fell back to the full routing. Clearing neighbours therefore does not
avoid it, and the cause was not found. The trial was not kept.

Figures of the tile in run rel5
-------------------------------

From the tile's own sign-off run on rel5's build (run rel5-tile) and
scripts/clock_power.py on its power table, TT, storm workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rel2)
     - rel5
   * - ``clock_power_mw``
     - 0.974 (323 buffers, 228 dummy loads, 32 gates)
     - 0.656 (138 buffers, no dummy load, 32 gates)
   * - buffers / gates, mW
     - 0.911 / 0.019
     - 0.555 / 0.101
   * - ``power_mw``
     - 4.242
     - 3.913
   * - mean clock arrival at the registers, SS (sign-off, with the port
       driver)
     - 223.3 ps
     - 155.5 ps
   * - insertion in the tile's Liberty view, SS, min / max / mid-point
     - 167.8 / 210.4 / 189.1 ps
     - 104.4 / 149.6 / 127.0 ps
   * - setup, SS
     - +16.0 ps
     - -22.7 ps (after the ECO's full rerouting)
   * - hold, FF
     - +10.0 ps
     - +6.4 ps
   * - clock-pin slew, TT
     - 36.8 ps
     - 55.8 ps (limit 60)
   * - static IR drop at storm
     - 0.180% VDD, 0.204% VSS
     - 0.341% VDD, 0.334% VSS, at the root buffer (limit 0.6%)
   * - cell area
     - 2,239 um2
     - 2,188.2 um2

The flip-flops' clock-pin power (0.720 mW, an estimate) is the same in both,
since the flip-flops and the storm's gating are the same. The gates now
drive their leaves, so they carry more switching. The clock-pin slew and
the IR drop are higher: the leaves are ``BUFx12f`` driving 24 flip-flops
over about 100 um of wire, and the root (``BUFx24``, where the worst drop
sits) and the gates are SLVT cells of high drive in one cluster near the
tile's centre. Both stay within their limits. The hold figure is lower
because the ECO's full rerouting came after its hold repair.

The ECO after rel5
------------------

A build by stages in a fresh build folder (dev6, 8 threads for the tile
and 6 or 7 for the top, the ECO stage of commits b9a055f to 247c292) came
out of routing as rel5, figure for figure, and its tile ECO met DRT-1231
at the same pin. These faults were found in the ECO stage (flow/eco.tcl)
and fixed there:

1. DRT-1231 names one pin. The nets of that pin's cell (its clock net
   kept) now lose their wires and the router runs again. The second
   attempt routed the tile with 0 violations, so the full rerouting of
   rel5 was not needed.
2. The SDC was read before the parasitics. Its port budgets count from
   the register whose clock arrival is nearest the mean, and without wires
   it chose a register clocked 12 ps earlier than the one that sign-off
   chooses: the ECO read the tile's setup at +2.1 ps and sign-off at
   -9.8 ps (``tile_reset`` to ``u_agent_table.write_pointer[0]``). The
   ECO and the stage reports now read the parasitics first. Before repair,
   the ECO then read -38.5 ps where it had read -26.1 ps.
3. A check extraction inside the ECO's session dropped the router's
   patches (sign-off's routing check: 6,921 ``Min_Area`` markers on M2 and
   10,567 ``V1.M2.EN.2`` in the deck). Extraction now runs on a copy in a
   session of its own (flow/extract.tcl).
4. With only the SPEF read, the repair timed the nets that it changes on
   wire-load models (EST-0027), without wires. The tile lost about 18 ps of
   its 20 ps margin once routed, and the top's first round went from
   +9.3 ps to -45.8 ps: a ``BUFx2_ASAP7_75t_L`` that repair put on the
   long wire of ``scan_in[8]`` into tile 4 took 89 ps at 121 ps of slew.
   (The flow times the tile inputs with 45 ps more uncertainty than
   sign-off, flow/tile_margin.tcl.) A placement estimate made before the
   SPEF, so that changed nets would be estimated from their placement,
   stopped repair_design (EST-0104, inconsistent parasitics state), so the
   second round below covers that loss instead.
5. A second round now follows when a round ends below zero on its own
   extracted wires, in a session of its own. A second round that buffered
   and resized as the first does left the top with 42 to 49 router
   markers (shorts and spacing at new buffers' nets) that the router did
   not work on, in the first round's session and in its own. The second
   round therefore only swaps cells to a faster threshold voltage, which
   keeps their layout and place; a cell that the swap move resized takes
   the SLVT twin of its old master instead. The swaps take the wires off
   their cells' nets (17 nets in the dev top), which are routed again. On
   the dev top's first-round database this round swapped 10 cells and
   routed with 0 markers, and setup went from -45.8 ps to -20.5 ps in the
   flow's timing with its 45 ps tile margin. Markers left after any
   detailed routing now have their signal nets routed once more.
6. The top's global routing of the cleared nets ended on one overflow at
   the die's west edge (GRT-0116). Those guides are then made with
   congestion allowed, and the detailed router resolved it (0 markers).

The tile of dev6, on the ECO of commit b9a055f, passed every sign-off
check but the record (run dev6-tile): setup +2.5 ps at SS, hold +9.6 ps at
FF, the same figures as the flow's own final report. Its ECO placed 445
hold buffers and resized 56 cells (49 of them to another threshold
voltage) in one round, and needed no second.

rel10 (commit 247c292, 8 threads)
---------------------------------

``make signoff`` on a clean checkout, from an empty build folder, ran for
100 minutes on 8 threads (both levels to GDS, both ECOs, both sign-off
runs, the project checks and the hand-off views, whose manifests matched)
and exited with an error, because the top's sign-off failed. The tile came out as dev6's,
figure for figure: its ECO needed one round (DRT-1231 at the same pin,
routed clean at the second attempt) and sign-off passed every check but
the record (SIGNOFF OPEN): setup +2.5 ps at SS, hold +9.6 ps at FF, clock
slew 55.9 ps, clock skew 31.0 ps, ``clock_power_mw`` 0.656,
``power_mw`` 3.930, cell area 2,190.1 um2.

The top's ECO read -5.0 ps after its first round, in the flow's timing with
45 ps of extra margin at the tile inputs, and +5.1 ps after a second round
of seven threshold swaps; hold +9.2 ps at FF. Its sign-off (SIGNOFF FAIL)
passed setup at +49.7 ps, hold at +9.0 ps, IR (1.58%), DRC on the drawn
windows, LVS, power, the bench, coverage and the mutants, and failed:

- clocks: 103.1 ps of clock slew at TT (limit 60 ps) at the 24 flip-flops
  of leaf ``clkleaf_39`` (L3 output registers), which spread over 158 um
  (the next widest leaf spans 57 um), and 48.3 ps of port skew at SS
  (limit 44.4 ps) at 10 of them;
- routing: ten ``Metal_Spacing`` markers on M5 (3) and M6 (7) between the
  trunk's nets (``clknet_clkroot``, delay stages) and their neighbours,
  mostly near the ``clk`` pin; the router had reported none;
- record: cell area, power and setup differ from release 1.0's figures;
  levels reads the tile's OPEN.

Figures of the top (TT, storm): ``power_mw`` 40.71 with the eight tiles
(target 41.0), ``clock_power_mw`` 1.420 (target 1.35), mean ``clk``
arrival at the top's registers 307.4 ps at SS (release 1.0: 479.0 ps).
Every project check passed (``make checks``). Flat timing: setup +26.0 ps
at SS, hold +8.5 ps at FF; mean arrival over all 26,916 core registers
291.6 ps at SS and 198.2 ps at FF (target 360 ps, release 1.0 486.4 ps);
skew 83.3 ps at SS and 53.9 ps at FF (limit 100 ps); worst hop skew
32.7 ps at SS (``stop7_to_home``) and 21.0 ps at FF (limit 40 ps). The
L3 stages' spreads (50.9 and 33.0 ps at SS) come from the wide leaf.
scripts/clock_arrival.tcl on rel10's final netlists and SPEF put the tile
pins at 162.1 ps at SS and the tiles' own insertion at 128.8 ps (128.1 to
129.4 by tile; target 140 ps; the Liberty view's mid-point is 125.8 ps),
and at 110.9 ps and 87.4 ps at FF.

After rel10 the top's tree script splits a leaf whose flip-flops spread
beyond 60 um (flow/clock_tree.tcl, ``cluster_sinks``) and keeps the wide
rule on M7 only (flow/clock_top.tcl). A dev build of the top from its tree
stage took those changes through routing and the ECO; its result is in
the next section.

dev6-top (commit 4a36970, by stages)
------------------------------------

The top was built again from its tree stage in dev6's build folder, on
rel10's tile views (the tile's trees do not use the new span), through
routing, the final stage and the ECO, on 6 threads, and sign-off ran its
clocks, routing, slack and power checks on it (``--only``, so no
sign-off verdict). The split gave the top one more leaf. After the tree the
flow read setup -12.9 ps at SS on the placement estimate (rel10: +23.1 ps);
the ECO's first round read -44.2 ps and its second, of 11 threshold
swaps, -32.2 ps in the flow's timing with its 45 ps tile margin.

- routing: passed, 0 markers;
- clocks: port skew 38.9 ps (limit 44.4 ps) passes; clock slew at TT is
  61.3 ps at one pin, ``g_enable[7].u_clamp_enable.open_state`` (limit
  60 ps), 1 of 1,262;
- slack: setup +13.4 ps at SS, hold +5.7 ps at FF;
- power: 40.84 mW with the tiles, ``clock_power_mw`` 1.481; mean ``clk``
  arrival at the top's registers 307.8 ps at SS, clock skew 50.6 ps.

dev7-top (commit faee603, by stages)
------------------------------------

dev6-top's tree took 0.123 mW in 31 ``BUFx4f_ASAP7_75t_SL`` delay stages,
0.957 mW in 57 SLVT leaves, six of them for one to six flip-flops, and its
slew pin hung on a leaf whose box was 55.4 um wide and 53.2 um high: 21 L3
stage flip-flops within 5 um, and a home ring flip-flop and a clamp enable
52 um away on two sides. Commit faee603 changed four things
(doc/floorplan.rst, Clock tree):

- a leaf is split when its box is wider plus higher than 50 um, at its
  widest gap when one flip-flop stands far off;
- groups of one or two flip-flops, the clamp enables, hang on a tap
  directly, and taps are split like leaves (60 um), so that a lone clamp
  enable gets a small tap beside it;
- leaves and taps are LVT and sized for their load;
- the delay stages are the kit's SLVT hold buffers behind one ``BUFx4f``
  per trunk net.

Trials at the tree stage, on dev6's placed top (flow's stage report, SS
setup and FF hold on the placement estimate):

.. list-table::
   :header-rows: 1

   * - Trial
     - Delay stages
     - Setup SS / hold FF, ps
     - Note
   * - hold buffers, LVT leaves, span 50 um
     - 14
     - -9.8 / -7.7
     - eight clamp enables on leaves of their own, 60 to 110 um from their
       taps, 35 to 41 ps after the mean arrival; the worst setup path
       starts at one of them
   * - lone flip-flops on taps, taps split at 60 um
     - 18
     - +15.0 / -3.4
     - ``BUFx16f`` taps
   * - taps ``BUFx12f_ASAP7_75t_L`` (commit faee603)
     - 17 (3 ``BUFx4f``, 13 hold buffers, one ``BUFx2``)
     - +11.8 / -4.0
     - no leaf wider plus higher than 21 um; 731 hold buffers in the
       tree stage's repair (rel10: 667)

The hold buffers' delay falls from SS to FF a little more than the SLVT
buffers' did: on the first trial the home ring registers were clocked
8.6 ps earlier at FF than in rel10, at the same arrival at SS, which the
tree stage's hold repair and the ECO absorb. That top was then routed in
dev6's build folder on rel10's tile views (6 threads). Global routing had
no overflow (M2 31.4%, M6 7.3%). The ECO's clock step found the tiles'
flip-flops 19 to 30 ps before the home ring registers on extracted wires
and put one ``BUFx4f_ASAP7_75t_SL`` stage in front of every tile pin
(rel10: none). Its first round read setup -1.9 ps and its second, of three
threshold swaps, +14.2 ps in the flow's timing with its 45 ps tile margin.
Sign-off ``--only clocks,routing,slack,power``:

- clocks: passed; clock slew at TT 31.0 ps (limit 60 ps), port skew
  21.7 ps at SS (limit 44.4 ps);
- routing: passed, 0 markers;
- slack: setup +49.5 ps at SS, hold +9.3 ps at FF;
- power: 40.71 mW with the tiles; ``clock_power_mw`` 1.252 (target
  1.35): 59 ``BUFx12f_ASAP7_75t_L`` 0.906 mW, five ``BUFx24`` 0.146 mW,
  three ``BUFx4f_ASAP7_75t_SL`` drivers of the delay chains 0.059 mW,
  the ECO's eight tile-pin stages 0.050 mW, the 13 hold buffers and one
  ``BUFx2`` 0.020 mW, the tile clock gate 0.021 mW (scripts/clock_power.py
  on sign-off's power table); mean ``clk`` arrival at the top's registers
  297.1 ps at SS, clock skew 34.2 ps.

rel11 (commit faee603, 8 threads)
---------------------------------

``make signoff`` on a clean checkout of faee603, from an empty build
folder, with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
set and an empty home folder; 95 minutes to the end of the views. The tile
came out as in rel10, figure for figure (the ECO met DRT-1231 at the same
pin and routed it on the second attempt). The ECO's clock step found the
tiles' flip-flops 20 to 30 ps before the home ring registers at SS and put
one stage in front of every tile pin.

- Tile: SIGNOFF OPEN, with the record open only (runs/signoff.csv still
  held release 1.0's figures): setup +2.5 ps at SS, hold +9.6 ps at FF,
  3.930 mW, 2,190.1 um2.
- Top: SIGNOFF FAIL on one item, the pending row of the top's clocks
  under which nothing failed any more; every other check passed, the
  record and levels open as expected. Setup +54.4 ps at SS, hold +9.3 ps
  at FF, 40.70 mW with the tiles, ``clock_power_mw`` 1.255, clock slew
  32.2 ps at TT, port skew 20.2 ps, 1,349.7 um2, mean ``clk`` arrival at
  the top's registers 300.9 ps at SS.
- ``make checks``: scan, four-state reset and power cycle passed; flat
  timing failed, so make stopped before the clamps, tile outputs, targets
  and UPF checks. Flat timing: setup +25.9 ps at SS, hold +9.3 ps at FF,
  mean ``clk`` arrival over all 26,916 core registers 309.8 ps at SS and
  211.0 ps at FF, skew 45.2 and 59.6 ps, hop skew 30.1 ps at SS and
  49.2 ps at FF on ``stop7_to_home`` (limit 40 ps).
- The views were built and their manifests matched. They name commit
  26b2cb3 with a changed working tree, because the checkout was moved on
  by two record commits and its tb/pending edited for the record runs
  while the views were written; the flow's files were the same.

At SS the tiles' flip-flops and the home ring registers were aligned
(311 and 309 ps), but at FF the tiles came 28 ps after them (213 and
185 ps): the tile's tree loses less delay from SS to FF (126 to 89 ps in
its Liberty views) than the top's stages, and the ECO's stage had moved
the tiles later at both corners. The two registers at the hop's end,
``u_home_ring.returned_token`` and ``returned_valid``, hung on a tap with
no leaf of their own and came another 28 ps early. Commit a942e0e gives
every register group a leaf again and lets the ECO's clock step take the
stage count that leaves the larger of the SS and FF offsets least.

The record was then renewed on rel11's build, with its checkout moved on
to 26b2cb3 and the record rows taken out of tb/pending: runs
rel11-tile-record and rel11-top-record, ``signoff run --record``, gave
SIGNOFF PASS at both levels (27 and 29 checks, the record left out as the
tool does when it records) and wrote runs/signoff.csv.

dev8-top (commit a942e0e, by stages)
------------------------------------

The top was built again from its tree stage in dev6's build folder, on
rel10's tile views, with commit a942e0e, on 6 threads. Every register
group has its leaf again; the clamp enables' leaves have taps of their own.
The tree has 21 delay stages (three ``BUFx4f`` drivers, eleven hold
buffers, seven ``BUFx2``) and the tree stage's hold repair placed 698
buffers. The ECO's clock step read, with SS and FF loaded, the tiles'
flip-flops 12 to 19 ps before the home ring registers at SS and 30 to
37 ps after them at FF, and put no stage on any tile pin. Its first
round read setup -2.5 ps in the flow's timing with its 45 ps tile margin,
and its second made six threshold swaps.

- Sign-off ``--only clocks,slack,power``: all passed; clock slew 31.3 ps
  at TT, port skew 19.8 ps at SS, setup +42.5 ps at SS, hold +9.6 ps at
  FF, 40.58 mW with the tiles, ``clock_power_mw`` 1.253, mean ``clk``
  arrival at the top's registers 293.9 ps at SS.
- Flat timing (``make check-flat-timing``): passed; setup +26.0 ps at SS,
  hold +9.6 ps at FF, mean ``clk`` arrival over all 26,916 core registers
  284.7 ps at SS and 191.9 ps at FF, skew 39.1 and 42.4 ps, hop skew
  32.4 ps at SS (``home_to_stop0`` 30.5 ps) and 22.6 ps at FF.

The ECO's offsets at FF are early arrivals (with the 0.95 derate) against
the Liberty views' mid-point, so they read later tiles than flat timing's
mean of early and late arrivals does: flat timing put the tiles' flip-flops
14 ps after the home ring registers at FF and 17 ps before them at SS.

rel12 (commit a942e0e, 8 threads): release 1.1
----------------------------------------------

``make signoff`` on a clean checkout of a942e0e, from an empty build
folder, as rel11; 73 minutes, exit 0. SIGNOFF PASS at both levels (tile
28 checks, top 30), every project check passed, and the views' manifests
matched. The tile came out as in rel10 and rel11. The ECO's clock step
put no stage on any tile pin. The top: setup +42.5 ps at SS, hold +4.0 ps
at FF, 40.56 mW with the tiles, ``clock_power_mw`` 1.249, clock slew
32.0 ps, port skew 18.2 ps. Flat timing: mean ``clk`` arrival over all
26,916 core registers 281.1 ps at SS and 189.9 ps at FF, hop skew 34.7 ps
at SS and 20.8 ps at FF. The record of the release, with its
before-and-after table, is runs/release_1_1.rst.

What was not run or not met
---------------------------

- Each target of release 1.1 is met in rel12. The top's clock power
  target (1.35 mW) was missed by the first design (1.420 mW in rel10,
  1.481 mW in dev6-top) and met by the second (hold-buffer delay stages,
  LVT leaves and taps: 1.252 mW in dev7-top, 1.249 mW in rel12).
- The tile's setup margin is thin: +2.5 ps at SS in sign-off, on
  ``tile_reset`` to ``u_agent_table.write_pointer[0]``, where four hold
  buffers that the ECO placed for the port's -40 ps hold budget sit on the
  setup path.
- The flow's clock tree and routing stages still read the SDC before their
  parasitics, so their port budgets count from a register chosen without
  wires (12 ps apart in the tile); only the ECO and the stage reports were
  changed.
- The ECO's clock step reads the FF offsets from early arrivals against
  the tile views' mid-point, which put the tiles 30 to 37 ps after the home
  ring registers in dev8-top where flat timing found 14 ps. It chose no
  stage there, as flat timing would have; a closer estimate has not been
  written.
- The balance step aims the top's registers at the tiles' flip-flops at
  SS on the placement estimate; the corner swing (the tile's tree loses
  less delay from SS to FF than the top's stages) is left to the ECO's
  clock step.
