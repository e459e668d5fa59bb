Bombarral-IVH design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it (R1 to R15). A second review of the
plan added five cases (C1 to C5). Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Runs of the testbench are named by their ``+test=`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A sync on an idle ring reached ``completion_valid`` at edge 12, since
       the completion queue added a register after the return register.
     - serious
     - A returning token drives the completion port from the return register
       when the queue is empty, which gives 11. The figure comes from an
       idle ring only.
     - ``test=latency``, goal ``bench_return_cycles``
   * - R2
     - The agent link had no room for the sequence number and match flag
       (96 + 16 + 1 = 113 bits).
     - serious
     - The flit is the match flag, ``seq[15:0]`` and a 79-bit payload, and a
       table entry stores exactly that flit.
     - Interface formats. Every run checks each delivered flit's number,
       payload and flag.
   * - R3
     - A skid reload and a hold gave three sources plus a feedback
       multiplexer, two select levels in the hop, because ASAP7 has no
       enable flip-flop.
     - minor
     - One AND-OR level from registered one-hot selects, reset folded into
       the selects, hold by the stop register's clock gate.
     - Placed timing of the hop path, not run yet
   * - R4
     - Identical hardened tiles had no stop number, so priority could not
       rotate.
     - minor
     - ``stop_id[2:0]`` pins tied in the top.
     - ``test=park`` (a token parked at each stop in turn)
   * - R5
     - With one token and an in-order skid, each sync blocked ingress for a
       token round trip. 64 invalidations and a sync, repeated, gave about
       450 a kilocycle.
     - minor
     - Syncs are stamped and queued, and later invalidations pass them.
     - ``test=sync`` (a sync every 64 invalidations at full rate, syncs
       passed by later invalidations). Ingress stalls are printed there, not
       checked.
   * - R6
     - A rail loss started a drain that could never end (token parked behind
       an unacknowledged invalidation), and unknowns reached the home node
       through open clamps while the fall was synchronized.
     - serious
     - A synchronized fall goes to OFF at the next edge with no drain,
       counts the ring as acknowledged and completes the token from its home
       copy. ``ring_power_good`` must fall at least 8 cycles before the rail
       leaves its range.
     - ``test=power`` (unplanned rail loss with a token parked at stop 6).
       Four-state power-cycle simulation (power_cycle_xsim), passing on the
       placed netlists; not yet run on final netlists
   * - R7
     - After ``rst_n`` alone a stale acknowledge retired a new entry and a
       sync completed while the agent held the line. A down agent never
       acknowledged and the ring stopped.
     - serious
     - Only an acknowledge equal to the oldest delivered entry's number
       retires it, others set ``ACK_ERROR``. An acknowledge timeout flag. A
       per-stop agent enable under which the stop retires its own entries.
     - ``test=acks``, ``test=random``
   * - R8
     - The crossing bus was reset with the hub, so three cycles of ``rst_n``
       replaced three L3 words with zeros.
     - serious
     - The 544 bus flip-flops have no reset.
     - Every run checks the L3 stream at every edge, ``test=resets`` through
       each reset alone.
   * - R9
     - A token could not be released by an empty table, and a magnitude
       compare let a token pass six unacknowledged invalidations at the
       sequence wrap.
     - serious
     - Park while the head is at or before the stamp by the sign of the
       16-bit difference, including an entry written in the same cycle. An
       empty table releases.
     - Murphi message model with two-bit numbers, ``test=wrap``
   * - R10
     - ``cfg_rst_n`` alone returned level-crossing control bits to their
       reset values and could power the ring down with agents up.
     - serious
     - All control state is in the ``clk`` domain and each access crosses as
       one handshake event. An isolate request stops ingress before its drain
       token.
     - ``test=resets`` (``cfg_rst_n`` alone during a storm)
   * - R11
     - Ring hops failed hold at FF at 100 ps skew. The shortest hop has about
       70 ps after derate against 112 ps needed, and the neighbour skews round
       a closed ring sum to zero.
     - serious
     - At most 40 ps between the two ends of every hop, matched tree
       branches, hold delay inside the tiles.
     - Flat timing script (flat_timing) at FF; run on the placed stage with
       ideal clocks only, so the skew part is not measured yet
   * - R12
     - Only the spine row carried VSS, so the ground drop came out several
       times the rail's.
     - serious
     - VSS alternates with VDD_RING over the tile rows and with VDD over the
       spine, bumps are counted from storm current, and the 1.8% share holds
       for VSS too.
     - ``signoff`` IR on every supply net, not run yet
   * - R13
     - The locked cell counts were twice the estimates.
     - serious
     - Not changed. The locked count is the ceiling of the synthesis size
       check, set at twice the estimate on purpose because settings alone
       move the count by half. The planned size is tracked separately and
       ``AGENT_QUEUE_DEPTH`` is set from it.
     - Cell count of the first synthesis, not run yet
   * - R14
     - Both goals were read from the storm at zero margin. Counting from the
       first accept to the last return gave 998.9 a kilocycle.
     - minor
     - The throughput window is defined (steady state, after the first
       return, no syncs) and the storm prints only that figure. Return
       latency comes from an idle run.
     - ``test=storm``, goal ``bench_invalidations_per_kcycle``
   * - R15
     - The hop budget counted too little wire. Ring input and output are on
       opposite tile edges, so a hop is about 100 um, and three hops run
       beyond the tile rows.
     - minor
     - The budget counts about 100 um of buffered wire, and the stop 3 to
       stop 4 hop runs vertically east of the tiles.
     - Placed timing of every hop, not run yet
   * - C1
     - Ingress saturated and agent 2 acknowledging once every 32 cycles.
       Stop 1's register loads only at cycles 4, 36, 68 and 100 of the
       rotation and never in stop 1's window (16 to 31), so a releasable
       token at stop 1 never enters.
     - serious
     - A releasable token keeps priority from the start of its stop's
       window until it enters.
     - ``test=park`` (acknowledge periods of 32, 64 and 128 cycles at every
       stop) passes, but it passes without the rule too, because a released
       token also enters whenever its stop's skid is empty. The stop's Murphi
       model fails without the rule. The held priority survives as a mutant
       (tb/pending).
   * - C2
     - Agent 3 holds line A and its enable is cleared. An invalidation of A
       and a sync follow, stop 3 acknowledges its own entry and the sync
       completes while agent 3 can still read or write back A.
     - serious
     - No design change. Rule: an agent stops caching, gives up every line
       and acknowledges everything delivered before its enable is cleared,
       keeps answering until the enable reads clear, and caches only while
       the power state reads ON and its enable is set.
     - A rule on the agents, not visible at the ports. ``test=acks`` checks
       that a stop with its enable clear delivers nothing, ignores
       acknowledges and lets tokens pass.
   * - C3
     - Isolate set and the ring off, then the rail rises. Ingress was held
       until injection resumed, but firmware needs an invalidation from this
       slice before it can clear the isolate bit, so the slice hangs.
     - serious
     - OFF goes to WAKING only with the rail good and the isolate bit clear,
       and ingress is held only in WAKING and DRAINING. OFF keeps
       acknowledging locally.
     - ``test=power`` (rail falls and rises with the isolate bit set, and
       ``ingress_ready`` must stay high)
   * - C4
     - Invalidations 0 to 5 are delivered to agent 2 and unacknowledged when
       ``rst_n`` is pulsed alone. Invalidation B is numbered 0 again and a
       sync follows. Agent 2's old acknowledge of 0 retires B and releases
       the token before B is invalidated.
     - serious
     - No design change. Rule: every agent discards its queued invalidations
       and pending acknowledges while ``rst_n`` is asserted, and ``rst_n``
       has a minimum length, both given in the interface.
     - ``test=resets`` (``rst_n`` alone in mid-traffic, agent models
       discarding with the reset)
   * - C5
     - A scan or event output of stop 4, at the east end, is clamped near
       its destination about 300 um west. Repair puts VDD buffers in front of
       the clamp, and with the ring off their inputs float and draw crowbar
       current. Four-state simulation, timing and LVS all pass.
     - serious
     - Every clamp is placed beside its tile pin with ``dont_touch`` on the
       net between them. A netlist check confirms that tile outputs drive
       only tile inputs or clamp data pins.
     - Clamp-net check (check_clamps); it found 26 faults on the first placed
       top, and the placement fix is not landed yet

West end and clamp enable
-------------------------

The redesigned west end of the top (Bombarral-IVH floorplan, West end) and
the registered clamp enables (Bombarral-IVH plan, Clamps) were reviewed
before they were built, by a reviewer who had only the requirements and the
two changes, and who worked concrete cases through them (W1 to W10). The
figures in the review came from the reviewer's own estimates. Each row gives
the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - The cut table left out the 18.36 um gap between tiles 0 and 7, the
       only way east along the spine. The L3 bus and about 30 control nets
       take 302 of its 569 M4 and M6 tracks. With the home node east of the
       home region, its port and hop wires would take the rest.
     - serious
     - The gap is in the cut table. The home node is fenced in the home
       region, so only the L3 bus and control cross the gap.
     - Global route of route-3: no overflow, congestion map in runs/
   * - W2
     - The ring band beside tile 0 was counted at 22% over M4 and M6, but
       the hop wires reach their pins on M4 only.
     - minor
     - The table gives 98 of 262 M4 tracks (37%).
     - Floorplan note
   * - W3
     - Every bump over the home region carried VDD, so the region's VSS
       came from bumps 35 to 59 um east, over the tiles' own west-end VSS
       rise: about 39 to 55 mV in a resistor model against 12.6 mV.
     - serious
     - The home region's bumps carry VSS in the rows over the tiles and VDD
       at the spine.
     - Sign-off ir of run top4: VSS 1.70%, VDD 1.24%
   * - W4
     - Hold of the hops to stop 0 and from stop 7 at FF: the tiles' hold
       delay sits on one side of each tile, so one home hop may lack it.
     - medium
     - Hold repair at the top covers the home registers' side, and flat
       timing reports every hop at FF.
     - Sign-off slack of run top4, flat timing on its netlists (worst hop
       hold +31.3 ps at FF)
   * - W5
     - No tree target was set for the home registers against the tiles'
       insertion, so a home hop could exceed the 40 ps skew.
     - medium
     - The balance step after the tree (Bombarral-IVH floorplan, Clock
       tree) brings the home ring registers to the tiles' flip-flops, and
       stops the run if the gap is beyond a few stages.
     - Flat timing on top4's netlists: 36.9 ps at SS, 31.8 ps at FF, after
       the ECO's clock rebalance (flow/clock_eco.tcl)
   * - W6
     - Port registers beside the clock pin arrive early against the mean
       arrival, which endangers output hold.
     - medium
     - Hold is repaired against the port budgets at SS and FF in the flow.
     - Sign-off slack of run top4
   * - W7
     - ``scan_out[9]`` missed its 100 ps budget by 5.2 ps through the
       reset term, and the new pins add wire.
     - medium
     - The reset term no longer reaches the clamps in the same cycle.
     - Sign-off slack of run top4
   * - W8
     - With a synchronizer of ``rst_n`` beside each group of clamps, up to
       385 um of wire apart, a group closed a cycle after the core in 9 to
       28% of reset assertions, and a short pulse could reach some
       synchronizers and not others.
     - serious
     - One synchronizer, with the core reset registered once after it. The
       enables load the synchronizer's output, a cycle ahead, so every
       clamp closes in the first cycle of reset with the core.
     - ``test=resets``, sign-off crossings of run top4
   * - W9
     - A one-cycle path still runs from the core's reset into the enables
       through ``clamp_open_next``.
     - minor
     - It ends at one register beside each tile and is timed as usual.
     - Sign-off slack of run top4
   * - W10
     - The enable registers looked unscanned, and the synchronizers were
       written inline instead of through the wrapper.
     - medium
     - The enables are ordinary scan flip-flops in the top's chains, and
       the one synchronizer is ``ivh_reset_sync``.
     - Scan shift check on top4's netlists (19 top chains, none failing)

Clock trees
-----------

The clock trees of release 1.1 (Bombarral-IVH floorplan, Clock tree, in
the tile and the top) were reviewed before they were built in full, by a
reviewer who had only the requirements and the new clock sections, and who
worked concrete cases through them with the kit's Liberty and wire values
(K1 to K12). The reviewer's trunk model put the tile pins at 134.7 ps at SS
and 86.8 ps at FF on routed wires, 163.0 ps on the flow's estimate, with
slews under 46 ps and the eight pins within 0.01 ps of each other. Figures
in the last column name the run that made them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - K1
     - The section said the top's registers are clocked about 118.7 ps
       before the tile flip-flops. That is only the tile's own insertion.
       With the trunk, the gap is about 184 ps on routed wires and 212 ps
       on the estimate, which takes about eight shared stages.
     - medium
     - The text gives the gap from the pin arrival and the tile insertion.
       The balance step measures it and needs no figure.
     - The top's tree stage in run rel5: tile pins at 196.7 to 200.4 ps, taps balanced to 326.3 ps
   * - K2
     - Balanced on minimum-width M6 estimates, the home registers come out
       29.3 ps late against the tiles once the 0.16 um trunk is routed,
       which puts the worst hop at 48.6 ps at SS.
     - serious
     - No fault in the analysis that signs off: its extraction reads a
       wide wire at the minimum width's resistance (a trial tile root net
       of 98.6 um came to 4.09 kOhm). The estimate at minimum width is
       therefore the one that matches. The ECO stage compares the tiles
       with the home ring registers again on extracted parasitics.
     - Flat timing of run rel12: worst hop skew 34.7 ps at SS
       (``ready_stop0_to_home``), 33.3 ps on ``home_to_stop0``
   * - K3
     - LVT delay stages scale by 0.55 from SS to FF and the SLVT trunk and
       tile trees by 0.645, so the home registers balanced at SS are
       25.5 ps early at FF.
     - serious
     - The delay stages and the ECO's tile stages are SLVT: the kit's
       hold buffers behind one ``BUFx4f_ASAP7_75t_SL`` per trunk net, and
       ``BUFx2_ASAP7_75t_SL`` for the smallest step. The ECO's clock step
       takes the tile stage count that leaves the larger of the SS and FF
       offsets least.
     - Flat timing of run rel12: worst hop skew 20.8 ps at FF (run
       rel11, with the ECO's step judged at SS alone: 49.2 ps)
   * - K4
     - Only the root is common to a home register and a tile flip-flop, so
       5% derates on about 250 ps each side give 39.9 ps of skew even with
       a perfect mean balance, and 48 to 52 ps between tiles.
     - serious
     - The 40 ps hop limit is on the arrivals without derates, which the
       flat script measures as the mean of early and late. The derates
       enter setup and hold slack, which sign-off and flat timing check at
       SS and FF with reconvergence pessimism removed.
     - Run rel12: flat setup +26.0 ps at SS and hold +4.0 ps at FF; the
       top's sign-off setup +42.5 ps and hold +4.0 ps
   * - K5
     - Hold at FF on the hop into stop 0 comes to -6.2 ps with SLVT data
       under the planned balance, and to -25.3 ps if balanced on routed
       wires.
     - serious
     - Hold is repaired in the flow at SS and FF with 10 ps of margin,
       and again on extracted parasitics in the ECO stage.
     - Run rel12: hold +33.2 ps at FF on ``home_to_stop0`` in flat
       timing, +4.0 ps at FF over all paths; the top's sign-off hold
       +4.0 ps
   * - K6
     - Power: the top's tree switches about 1.26 pF, 0.70 mW at TT. The
       saving from no dummy loads is under 2% of the clock network.
     - minor
     - No fault. Most of the saving comes from fewer buffers (K12).
     - Run rel12: ``clock_power_mw`` 0.656 in the tile (release 1.0:
       0.974) and 1.249 in the top (release 1.0: 1.819; target 1.35)
   * - K7
     - With three 0.288 um strap pairs across the spine, M6 has 214 free
       tracks, 109 every-other-track positions for 117 L3 bits, before any
       clock wire.
     - serious
     - No fault. The L3 pins on M6 stand on every other free track between
       the straps (Bombarral-IVH L3 crossing bus pin order), and release
       1.0 routed them clean. With the trunk, global routing had no
       overflow on any layer, M6 at 7.75% of its capacity.
     - Trial routing of the top with the trunk: no overflow, 0 violations, sign-off routing check passed
   * - K8
     - The stated reason for SLVT (an LVT gate at 70 ps) is off: at 24 fF
       ``ICGx5`` takes 54.3 ps in LVT and 44.4 ps in SLVT.
     - minor
     - The text now gives the Liberty figures and the 23 ps that LVT would
       add to the tile's three stages.
     - The tile's Liberty view in run rel5: 104.4 to 149.6 ps at SS, mid-point 127.0 ps
   * - K9
     - A shared ``BUFx2`` stage driving four taps and 93 um of wire takes
       70 ps with 128 ps of slew at SS.
     - medium
     - A ``BUFx4f_ASAP7_75t_SL`` drives the taps of each trunk net, and
       the shared delay stages stand in front of it.
     - The top's sign-off of run rel12: clock slew at most 32.0 ps at
       TT (run rel10: 24 of 1,262 pins over 60 ps, all behind one leaf of
       158 um, since split)
   * - K10
     - Half a stage of balance resolution (about 9 ps) is not counted in
       the 40 ps hop budget.
     - minor
     - It is counted in the flat measurement, which takes the arrivals as
       built.
     - Flat timing of run rel12: worst hop skew 34.7 ps at SS
   * - K11
     - Routing all of the top's clock nets on M6 and M7 needs a via stack
       to each of 1,220 clock pins, 544 of them in the spine. The tile's
       rule gave no width on M4, where its clock nets also run.
     - medium
     - Confirmed for the top: on rel5's top, global routing did not
       converge with every clock net on M6 and M7, and converged with no
       overflow on M4 to M7, where the clock nets now run. The tile's rule
       now spaces M4 to M6 and widens M6 only, after a 0.12 um width on M4
       and M5 left 13 spacing markers in run rel3.
     - Tile sign-off routing of runs rel5, rel10 and rel12 passed. The
       top's routing check found ten ``Metal_Spacing`` markers on M5 and
       M6 beside the trunk's wide wires in run rel10; with the rule wide
       on M7 only it passed in run rel12
   * - K12
     - An agent-table entry's 96 flip-flops span the whole tile, so each of
       its four leaves covers a quadrant with about 100 to 120 um of wire,
       and the ring-hop flip-flops can fall anywhere in the tile's spread
       (36.3 ps).
     - medium
     - The placement follows the data, which runs by bit across the
       entries, so the entries were not clustered. The entry gates pass
       about 3% of cycles in the storm, so their long leaves cost little
       power. The tile's spread is counted in the flat hop skew.
     - Flat timing of run rel12: each tile's registers spread over
       30.8 ps at SS, and the worst hop skew is 34.7 ps
