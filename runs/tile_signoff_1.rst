First whole sign-off run of the tile
====================================

``signoff run signoff/ivh_tile.toml`` on the routed tile of run route-1
(commit 88b55c6), every check. The verdict was SIGNOFF FAIL, with four
checks short and every other check passing or not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - bench, gatesim, coverage
     - pass
     - lines 100%, branches 100%
   * - mutants
     - pass
     - 90% of 30, 95% of 20 in control logic
   * - size, equiv, rtl, crossings
     - pass
     - 8,985 synthesized cells
   * - placement, grid, routing, power, ir
     - pass
     - 12,548 placed cells, 3.26 mW at TT on the storm, IR drop 0.141% (0.6% allowed)
   * - drc, lvs
     - pass
     - 0 violations (26,798 markers of the kinds that stock blocks also show)
   * - clocks
     - pass
     - skew 30.5 ps, latency 219 ps at SS, clock slew 38 ps
   * - slack
     - fail
     - setup -39.3 ps at SS, hold -14.4 ps at FF
   * - electrical
     - fail
     - 3,256 scan-enable pins at up to 58 ns of slew
   * - structure
     - fail
     - 9 unread inputs not listed
   * - record
     - error
     - runs/signoff.csv has no row for the tile

The tool's own lines::

   setup/func/SS | -0.03928 ns (at least 0), ring_in_valid to u_stop_ring.u_skid_gate.u_icg/ENA; 29 of 6456 endpoints miss
   hold/func/FF | -0.014432 ns (at least 0), ring_in_valid to stop_valid$_DFF_P_/D; 2 of 6456 endpoints miss
   slew/func/SS | 3256 pins over; worst u_agent_table.entry_flit[237]$_DFF_P_/SE 58.29 ns (at most 0.32)
   unread_input | 9 unread inputs not listed under [[allow]] what = "unread_input": agent_ack_data[16], ...

Diagnosis and what follows:

- The unread inputs are the reserved acknowledge bits 23 to 16 and
  ``test_mode``, which has no load in the tile because its clock gates take
  ``scan_enable``. They are now listed with that reason, and
  ``--only structure`` passes (7 of 7 items).
- ``scan_enable`` is held constant by case analysis in both modes, so the
  resizer never buffers it. It needs its own buffer tree, built in the flow
  before the clock tree. Not done yet.
- The setup miss is the skid clock gate's enable: the tree roots the 32
  clock gates near the clock pin, so each gate is clocked about 130 ps before
  the flip-flops it feeds. The hold misses are the two ring-valid paths into
  the stop register. Both wait for the next clock-tree run.
- The record waits for a clean run.

These stand in signoff/pending. The top has no whole run yet, because it is
not routed.
