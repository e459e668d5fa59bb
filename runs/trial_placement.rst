Trial placement of both levels
==============================

The first full-size synthesis and placement of the tile and the top, with
``AGENT_QUEUE_DEPTH`` at 24, scan flip-flops swapped in and stitched, and the
functional SDC at SS with 5% derates and 27 ps of setup uncertainty. The
clocks are ideal, because no tree is built yet.

Size
----

The tile came out far below the planned 21,000 instances, even at the top of
the accepted depth range, so the depth is set to 24 and the planned size is
corrected. Nothing was added to reach a size.

.. list-table::
   :header-rows: 1

   * - ``AGENT_QUEUE_DEPTH``
     - Synthesized tile cells
     - Flip-flops
     - Cell area (um2)
   * - 8
     - 4,546
     - 1,596
     - 787.3
   * - 16
     - 6,812
     - 2,404
     - 1,194.1
   * - 24
     - 8,985
     - 3,212
     - 1,594.8

Placed, the tile has 9,595 instances (512 taps) and the top 10,405 (2,260
taps), so the whole hub is about 87,000 instances against the 182,000 of
the first estimate.

Tile setup miss
---------------

The first placement missed by 67 ps, and the second, after the placement
density and repair settings were reworked, by 44.1 ps. In both the one failing
endpoint was ``ring_out_valid``::

   SUMMARY corner ss setup_wns_ps -44.1 setup_tns_ps -44.1 hold_wns_ps -23.1
   SUMMARY corner ff setup_wns_ps 131.2 setup_tns_ps 0.0 hold_wns_ps -36.2

The path runs from the stop register's sequence bits through the 16-bit park
compare to the port. The SDC had split the 821.8 ps ring hop evenly for every
bit (361.8 ps in the sending tile, 430 in the receiving one). The valid bit is
different from the data bits: it passes the park compare in the sending tile,
but in the receiving tile it only reaches the skid enable, the ready flop and
the select flops (159 ps at synthesis). We gave it 561.8 ps in the sending tile
and 230 ps in the receiving one, in the SDC and in the tile's port budgets.

.. list-table::
   :header-rows: 1

   * - Tile, placed
     - Before
     - After
   * - Setup WNS at SS (ps)
     - -44.1
     - +25.8
   * - Setup TNS at SS (ps)
     - -44.1
     - 0
   * - Instances
     - 9,669
     - 9,595

::

   [INFO RSZ-0098] No setup violations found
   worst slack max 25.76
   tns max 0.00

Not checked
-----------

Hold is not repaired before the clock tree, and the tile's placed hold figures
include the -40 ps minimum input delays that put the ring's hold padding inside
the tile. The flat timing across both levels, the clamp-net check and the IR
estimate of the top are run by the project checks and listed as open in the
README.
