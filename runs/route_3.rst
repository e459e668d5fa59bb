Third route of the top: the west end
====================================

The top was built again from synthesis to GDS with the home region at its
west end, the clamp enables registered beside each tile and the top's ECO
stage, on the routed tile of run tile4 (its views unchanged). The top ran
with 8 threads. Setup is at SS and hold at FF, with 27 ps and 8 ps of
uncertainty and 5% derates.

Attempts that did not reach routing
-----------------------------------

Each was stopped at the stage that showed the fault, and the fix went into
the next attempt:

* With only the home node's registers fenced into the home region, and
  again with every home cell fenced while the placer ran timing-driven, the
  global placer diverged::

     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

  The timing-driven mode's repair buffers join no fence and were packed
  against the fence's edge in the spine. The top now places for wire length
  and is repaired afterwards.
* The fence also took the inverters between the L3 stages and their ports,
  which pulled them 200 um west: ``l3_out_data[263]`` read -581.8 ps before
  repair and placement repair ran for over 20 minutes. The L3 stages' own
  inverters now stay out of the home fence.
* With the tile clock gate in the home fence and the tree's buffers kept out
  of it, the gate drove 150 um of wire (195 ps), the balance step read the
  tile pins 330 ps late and put 16 rounds of delay stages (784 buffers) in
  front of 460 home registers. The gate now stays out of the fence, the
  fence is exclusive so that tree and repair buffers placed inside join it,
  and the balance step stops on a gap of more than 150 ps.
* With the south ports 20 to 35 um from the spine, ``scan_in[6]`` to
  ``scan_in[9]`` reached tiles 3 and 4 over 300 um of bare wire and setup in
  func missed by 64.8 ps at global route. The ports below the spine now
  stand against its edge, and the top's repair limits wires to 120 um.

Routed run
----------

Global routing had no overflow on any layer (12.1% of the derated capacity
used in all, M2 32.2%, M4 26.1%). After repair and a second global route the
top read -2.2 ps setup (TNS -3.5 ps) on the global routes, so detailed
routing was started without a cap. It took 13.6 minutes and ended with no
violation after five iterations (659, 615, 238, 37, 0), against 1,625 left
after four iterations in the first route. The antenna check found 0 net and
0 pin violations.

.. figure:: img/ivh_top_place.png

   The placed top: the home node fills the home region at the west end,
   around the spine's height.

.. figure:: img/ivh_top_congestion.png

   Global-route congestion after repair, M3 to M7, counted from the route
   guides by flow/congestion_map.tcl (light blue under 50% of the derated
   tracks, dark red 90 to 100%, black over 100%). Global routing itself
   reported no overflow. The map is pessimistic at the L3 pins and port
   buffers, where each net's guides cover its pin access in several bins.

Sign-off of the routed top (run top2, commit 3bd457b) passed routing, DRC,
LVS, IR, crossings, equivalence and the bench, and missed two items::

   fail setup/func/SS: -0.017658 ns (at least 0), scan_in[6] to u_tile_3/scan_in[0]; 1 of 3484 endpoints miss
   fail slew/func/SS: 1 pins over; worst _7459_/A 0.3218 ns (at most 0.32)

The ECO stage repaired on the extracted parasitics: 111 buffers in 67 nets
for slew, setup and hold repair, 248 nets routed again, 0 router violations
after four iterations.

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
     - +12.7
     - 0
     - +4.6
     - n/a
     - n/a
     - 11,117
     - 1,230.0
   * - clock tree
     - +3.3
     - 0
     - +4.8
     - n/a
     - n/a
     - 13,036
     - 1,423.2
   * - global route, repaired
     - -2.2
     - -3.5
     -
     - 0
     - n/a
     -
     -
   * - routed, final
     - -7.0
     - -7.0
     - +5.8
     - 0
     - 0
     - 13,202
     - 1,443.7
   * - after ECO
     - +6.5
     - 0
     - +6.0
     - 0
     - 0
     - 13,347
     - 1,455.7

These are the flow's own reports on the extracted parasitics, one corner a
session. Static IR in run top2, from the bumps at storm power:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Allowed
     - First route (top1)
   * - VDD
     - 1.25%
     - 1.8%
     - 2.31%
   * - VDD_RING
     - 0.97%
     - 1.8%
     - 0.56%
   * - VSS
     - 1.68%
     - 1.8%
     - 1.88%

VDD_RING rose because the tile rows' M8 bands now share their straps with
VDD, and two of its bumps moved over the home region.

ECO rounds and sign-off
-----------------------

The ECO stage ran four times on this build, each on the previous round's
final files. ``make signoff`` now runs one round that does all of it.

#. Slew with the routing stage's margins, then setup and hold (commit
   0404acf): 111 buffers in 67 nets, 248 nets routed again. Sign-off of
   the result (run top3) passed every check but setup, by 3.9 ps at one
   endpoint, ``scan_in[7]`` into tile 3 in func at SS, where the flow had
   read +6.5 ps, and ``levels`` (the tile's last run was older than the
   RTL change).
#. The same with a 20 ps setup margin: 38 nets routed again, -2.2 ps in
   the flow's own report.
#. The tile clock stages rebalanced on the extracted parasitics
   (flow/clock_eco.tcl, commit c67da5e). Flat timing of the first round's
   netlists had read 55.0 ps of skew at the worst hop at SS and 40.9 ps at
   FF: the tiles without balance stages came out 30 to 45 ps before the
   home ring registers::

      CLOCK ECO home ring registers 460 at 508.5 ps, tile insertion 189.2 ps
      CLOCK ECO u_tile_0 flip-flops 481.5 ps, +1 stages
      CLOCK ECO u_tile_1 flip-flops 525.3 ps, -1 stages
      CLOCK ECO u_tile_4 flip-flops 471.8 ps, +2 stages

   The flow then read +23.1 ps setup at SS and +10.0 ps hold at FF.

Run tile6 (the tile, unchanged since route-2) gave SIGNOFF PASS after its
power figure was recorded again: the bench's new directed checks changed the
storm run's activity, and the tile's power read 4.24 mW against the 3.56 mW
recorded earlier (tile5 failed record on it).

Run top4 (commit c67da5e) passed slack in every mode and corner, routing,
DRC, LVS, IR (VDD 1.24%, VDD_RING 1.15%, VSS 1.70%), crossings,
equivalence, bench, gate-level simulation, coverage and mutants, and failed
on slew at FF::

   fail slew/func/FF: 14 pins over; worst u_completion.entry[2][13]$_DFF_P_/SE 0.328 ns (at most 0.32)

The 14 pins sit on one scan-enable branch that a BUFx16f repair buffer
drives to 62 flip-flops; at SS the same pins read 317.3 ps. The ECO's
repair_design reported one slew violation at its 25% margin and did not
take this net: it judges slew on its own wire estimates, not on the
extracted parasitics. A fourth round (commit 9e75288) held the top's nets
to a fanout of 32, which split 18 nets with 38 buffers, and routed with 0
violations after four iterations (713, 16, 16, 0); the clock step took one
stage back from tile 4. Run top5 of that database passed electrical and
slack and was stopped after that, since a pending row that nothing failed
under any more would have failed it; run top6 (commit adc5909) is the whole
run of the same database.

Flat timing on top4's netlists (``make checks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the clock rebalance (ECO 1)
     - top4
     - Limit
   * - Skew over all core registers, SS
     - 80.1 ps
     - 60.6 ps
     - 100 ps
   * - Worst hop skew, SS / FF
     - 55.0 / 40.9 ps
     - 36.9 / 31.8 ps
     - 40 ps
   * - Worst hold, FF
     - +0.8 ps
     - +10.0 ps
     - 0
   * - Worst setup, SS
     - -31.1 ps
     - -2.5 ps
     - 0

The setup miss is ``scan_in[7]`` into tile 3's scan input in func, where
flat timing counts the port budget from a mean arrival that includes the
tile flip-flops; the top's sign-off passes the same path.

Run top6 and flat timing of the final build
-------------------------------------------

Flat timing on the netlists of the fourth round (the database of runs top5
and top6) read 51.6 ps of skew over all core registers at SS (44.9 ps at FF),
25.6 ps at the worst hop at SS and 24.0 ps at FF, +10.0 ps hold at FF, and
-0.4 ps setup on ``scan_in[7]`` into tile 3 in func, the flat port-budget
reference again. Scan shift, four-state reset, power cycle, clamps, tile
outputs, targets and UPF passed on the same netlists, and ``make views``
built every hand-off file with its manifest (commit adc5909).

Run top6 (commit adc5909) gave SIGNOFF PASS: 29 checks passed, setup
+12.7 ps at SS, hold +10.0 ps at FF, slew within 320 ps at every corner,
routing, DRC (no rule beyond the stock-block set, on 89 of the die's 442
windows as the deck samples them), LVS, IR (VDD 1.24%, VDD_RING 1.15%, VSS
1.70%), crossings, equivalence, bench, gate-level simulation, coverage and
mutants, with the tile's run tile6 current (levels). Its figures are the
top's row in runs/signoff.csv.
