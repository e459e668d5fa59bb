First clock tree and route
==========================

The first run of both levels past placement: three fixes in the top's
placement stage, then the clock tree, global and detailed routing, fill and
the final files of the tile, and the top on the routed tile's views. Every
stage ran with 4 or 8 threads (``THREADS``), setup at SS and hold at SS and
FF with 27 ps and 8 ps of uncertainty and 5% derates.

Top placement fixes
-------------------

The clamp check on the placed top found repair buffers on tile outputs and
clamps far from their tile pins::

   FAULT u_tile_2/scan_out[1] drives the buffer wire3208/A (BUFx16f_ASAP7_75t_R)
   FAULT g_stop[1].g_scan[1].u_clamp_scan_out.u_and from u_tile_1/scan_out[1] is 174.1 um away
   FIGURE clamp_faults 26

Global placement had pulled the scan and status clamps of tiles 1, 6 and 7
towards the west ports, and repair then buffered the long net from the tile
pin. Every net driven by a tile output is now marked dont_touch before
global placement. After the port buffers, each clamp that a tile output
reaches is moved to the row point nearest its pin (inside its fence, if it
has one) and legalized there. Held FIRM, the clamps were overlapped by
repair buffers in the agent-link fences on a later run (``DPL-0033``,
40 clamps), so they stay PLACED, and later legalization moves them by a few
sites at most.

Marking the clamps and clock gates dont_touch as well stopped the placement,
because the resizer cannot buffer a net into a dont_touch pin::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_stop\[4\].g_inv_data\[0\].u_clamp_inv_data.u_and/B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net clamp_enable

Only the nets are marked now. Setup repair then stopped on a pin swap or gate
clone at a clamp input (``ODB-0373 Attempt to connect iterm to dont_touch
net``), so the top repairs with ``-skip_pin_swap -skip_gate_cloning``.

Chain 18 began on ``u_cfg_regs.u_sync_ack.stage1``, whose scan output went
to another register of the port. Synthesis names the second stage of a
synchronizer after its output (``u_cfg_regs.ack_sync``), so the stitcher's
name test found no second stage and left the first stage free. The stitcher
now finds the second stage by its connection (through the synchronous reset
gate if need be) and puts it right behind the first stage, so a first stage
passes its scan output only to its own second stage and no chain can end on
it. Chains 16 (``u_sync_request``, ``u_sync_rail`` and the reset
synchronizer) and 18 are stitched so.

.. list-table::
   :header-rows: 1

   * - Top, placed
     - Before
     - After
   * - Clamp faults
     - 26
     - 0
   * - Worst clamp distance (um)
     - 174.1
     - 5.3
   * - Setup WNS at SS (ps)
     - +11.8
     - -81.6
   * - Setup TNS at SS (ps)
     - 0
     - -8215.5
   * - Hold WNS at FF (ps)
     - +4.1
     - +4.3
   * - Instances
     - 10,405
     - 10,443

The clamps now stand beside the tile pins, so a path from the clamp enable
register through a scan or status clamp of an east tile to its west port
crosses the whole die. These paths miss by 80 to 110 ps in the functional
mode, where the scan outputs keep a 355.5 ps output budget (the first run
with the fix, on the placed tile's views)::

   u_reset_sync_core.stage2$_DFF_P_ ... g_stop[4].g_scan[0].u_clamp_scan_out.u_and/Y ... scan_out[8] (out)
   -107.5   slack (VIOLATED)

No receiver samples ``scan_out`` in the functional modes, so those ports now
keep a 100 ps output budget there, enough to stay timed, while the shift SDC
still holds them to 40% of the shift period. The top then placed at +6.8 ps
(setup at SS) and +4.3 ps (hold at FF, ideal clock) on the routed tile's
views.

Tile
----

The tree is built from BUFx12 LVT buffers with clock wires estimated on M5.
The builder takes the 32 clock gates as macro sinks and roots them near
the clock pin, so they are clocked about 130 ps before the flip-flops they
gate. At SS the flip-flops see 185 to 246 ps of insertion (61 ps of skew
between flip-flops). Hold repair at SS and FF inserted 2,795 buffers,
mostly for the -40 ps minimum delays on the tile's inputs and on adjacent
scan flip-flops, and still left a few endpoints::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2795 hold buffers.

Global routing had no overflow (M2 at 63% of its derated capacity). Repair
on the routed wires could not close the worst setup endpoint, the enable of
the skid clock gate, whose clock arrives early::

   0* | ... |  -38.291 |    -6919.0 |     -754.9 |     57 | u_stop_ring.u_skid_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.

Detailed routing ran with that miss. It took 47 minutes on 4 threads and
ended clean after five iterations (7,916, 1,595, 1,400, 10 and 5 markers)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

On the extracted parasitics the tile's flip-flops see 214 to 249 ps of
insertion at SS and 124 to 141 ps at FF. Instances count the taps and
leave out the fill, and area is the cell area without fill. The routed
layout is in ``img/ivh_tile_route.png``.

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
     - +25.8
     - 0
     - -36.2 (ideal clock)
     - n/a
     - n/a
     - 9,595
     - 1,870.6
   * - clock tree
     - -36.3
     - -67.9
     - -9.0
     - n/a
     - n/a
     - 12,949
     - 2,182.2
   * - global route, repaired
     - -43.9
     - -412.6
     - -13.6 (worst corner)
     - 0
     - n/a
     - n/a
     - n/a
   * - final, extracted
     - -43.1
     - -823.8
     - -8.0
     - 0
     - 0
     - 13,060
     - 2,190.3

Top
---

The top ran on views of the tile written from its clock-tree stage
(``TILE_ABSTRACT_SOURCE=build/ivh_tile/4_cts.odb``), because the routed tile
was not ready in time. The view's clock pin is 6.2 fF, with 162 to 199 ps of
insertion at SS (the placed tile's view had 159 fF and no tree, and the tree
built on it put 1.1 ns of latency on the home registers). The builder
balances the register tree against the tile pins plus that insertion, so
the home registers sit at about 470 ps and the tile clock pins at about
230 ps at SS. Setup still misses by 99.5 ps on the clamp enable to scan
output paths, and hold needed 1,089 buffers. Repair buffers that landed in
the agent-link fences first stopped the legalizer (``DPL-0036``), so the
clock tree and routing stages now bring them into the fence as placement
does.

Global routing had no overflow, but on the routed wires setup read -494.7 ps
and hold -71.9 ps before repair. The top was not routed in detail.

.. list-table::
   :header-rows: 1

   * - Top
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Instances
     - Area (um2)
   * - placed
     - -81.6
     - -8215.5
     - +4.3 (ideal clock)
     - n/a
     - 10,443
     - 1,160.5
   * - clock tree
     - -99.5
     - -9545.6
     - +9.7
     - n/a
     - 11,749
     - 1,278.7
   * - global route, before repair
     - -494.7
     - n/a
     - -71.9 (worst corner)
     - 0
     - n/a
     - n/a

Not checked
-----------

* The top was not routed in detail, so it has no final files, SPEF, GDS or
  layout picture, and ``make checks`` was not run on the final stage.
* The neighbour skew at each ring hop was not measured. The figures above
  (home registers near 470 ps, tile pins near 230 ps plus 162 to 199 ps in
  the tile at SS) suggest that it exceeds 40 ps.
* A whole sign-off run of the tile was started on these files. Its first
  groups passed lvs, grid, placement, parasitics and crossings, and failed
  three:

  - electrical: ``scan_enable`` reaches 3,256 pins with no buffer (58 ns of
    slew at the SE pins), because repair skips a net held constant by case
    analysis in the functional SDC. The net needs its own buffer tree.
  - slack: ``ring_in_valid to u_stop_ring.u_skid_gate.u_icg/ENA``, -39.3 ps
    at SS, and ``ring_in_valid to stop_valid``, -14.4 ps of hold at FF.
  - structure: nine unread inputs (``agent_ack_data[16]`` and up) are not
    listed as allowed.
* The tile's clock tree stage and its placement were run before the last
  edits of the make files and stage scripts (fence adoption, fill masters,
  views from the clock tree), which change nothing in them. A clean run
  will rebuild them.
