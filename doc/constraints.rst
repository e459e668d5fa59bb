Bombarral-IVH constraints
=========================

The hub is timed on two clocks, ``clk`` at 888.8 ps and ``cfg_clk`` at
5.0 ns, which are asynchronous to each other. The top has three modes and the
hardened tile has two, since the ring-off mode leaves nothing in a tile to
time. Each mode has one SDC in constraints/, which the sign-off tool reads
from the project root, and which sources the parts that the modes share. All
times are in ps and all capacitances in fF, the units of the ASAP7 Liberty.

Clocks, uncertainty and derates come from Bombarral-IVH plan (Clocks,
resets and modes) and the top's port budgets from its interface table. The
tile's port budgets are ours, and are derived below from the plan's hop and
skew budgets.

Modes and files
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - SDC
     - Clocks
     - Case analysis
   * - Top
     - ``func``
     - ``ivh_top_func.sdc``
     - ``clk`` 888.8, ``cfg_clk`` 5000
     - ``test_mode`` = 0, ``scan_enable`` = 0
   * - Top
     - ``ring_off``
     - ``ivh_top_ring_off.sdc``
     - as ``func``
     - as ``func``, and every clamp enable and the tile clock gate enable 0
   * - Top
     - ``shift``
     - ``ivh_top_shift.sdc``
     - both 10000
     - ``test_mode`` = 1, ``scan_enable`` = 1
   * - Tile
     - ``func``
     - ``ivh_tile_func.sdc``
     - ``clk`` 888.8
     - ``test_mode`` = 0, ``scan_enable`` = 0
   * - Tile
     - ``shift``
     - ``ivh_tile_shift.sdc``
     - ``clk`` 10000
     - ``test_mode`` = 1, ``scan_enable`` = 1

The shared files are:

- ``ivh_top_outside.sdc`` and ``ivh_tile_outside.sdc``: port groups, the
  outside load of 4.0 fF on every output and the 5% derates, early and late,
  on cell and net delays. The top's file also sets the outside driver.
- ``ivh_top_budgets.sdc``: the top's port delays in ``func`` and
  ``ring_off``.
- ``ivh_top_crossings.sdc``: the asynchronous inputs and the register port
  crossings, in every mode.
- ``ivh_tile_views.sdc``: the tile's functional constraints without the
  outside driver. The tile's timing views are written from it, because
  ``write_timing_model`` would otherwise count the driving cell into every
  arc. ``ivh_tile_func.sdc`` is this file with the driver
  (``BUFx2_ASAP7_75t_R`` on every input, clocks too).

Every port budget is set with ``at_mean_arrival`` from the sign-off tool's
``sdc.tcl``, so it counts from the mean clock arrival at the registers once
the clock tree is built. In ``func`` the clamp enables and the tile clock
gate enable are left free. Their own paths, from the power controller's
registers through the clamps, are real one-cycle paths and must be timed.
OpenSTA also passes no clock edge through an ICG whose enable is held at 1.

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``-max`` (in and out)
     - ``-min``
   * - ``ingress_*``, ``completion_*``
     - ``clk``
     - 400
     - 0
   * - ``agent<s>_*``
     - ``clk``
     - 355
     - 0
   * - ``l3_in_data``, ``l3_out_data``
     - ``clk``
     - 445
     - 0
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - ``cfg_clk``
     - 2000
     - 0
   * - ``test_mode``, ``scan_enable``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``clk``
     - 40% of the period (355.5 in ``func``, 4000 in ``shift``)
     - 0
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``cfg_clk``
     - 40% of the period (2000 in ``func``, 4000 in ``shift``)
     - 0

In ``shift`` every port takes 40% of the shift period against the clock of
its interface or chain. The test ports keep the same rule in ``func`` and
``ring_off``. Their paths exist in those modes too, because the scan
flip-flop's scan input check does not depend on its enable.

Tile budgets
------------

A tile sees three kinds of neighbour: the upstream and downstream tiles on the
ring, the top's agent-link strip on its north side, and the spine on its south
side. The plan holds the skew between the registers at the two ends of every
ring hop to 40 ps. We allow the same 40 ps between a tile's registers and the
top's mean clock arrival, which is about the 5% of the period within which
sign-off holds the registers on port paths.

Every input from the spine and the agent strip therefore has ``-min -40``.
The sender's clock may lead by 40 ps, and nothing is credited for its
clock-to-output or wire, so the tile pads those inputs for hold. Outputs that
reach the top's registers or ports have ``-min -40`` as well.

On the ring the hold pad sits at the sender instead. Ring outputs have
``-min -40``, so each output holds its old value until 40 ps after the
sender's mean clock arrival, and ring inputs have ``-min 0``. The receiver's
valid path has only 230 ps at SS for the skid and select logic, and pads
worth 48 ps at FF (about 130 ps at SS) did not fit there: the first routed
tile missed hold by 14.4 ps on ``ring_in_valid``. The sender's outputs leave
flip-flops or a single gate after them and have room for the pads.

Ring hop
   The plan gives a hop 888.8 less 27 ps uncertainty less 40 ps neighbour
   skew, 821.8 ps, for clock-to-output, about 100 um of buffered wire, one
   select level and setup. About 12 um of the wire is in the channel and the
   rest is split between the two tiles, because ring input and output are on
   opposite tile edges. We split the 821.8 ps as follows:

   .. list-table::
      :header-rows: 1

      * - Share
        - ps
        - Holds
      * - Sending tile
        - 361.8
        - stop register clock-to-output, its fanout buffers and the wire to
          the east edge
      * - Channel
        - 30
        - up to 12 um of wire between the pins, with no cell on it
      * - Receiving tile
        - 430
        - wire from the west edge, the select level or the skid logic, and
          setup

   A ring input therefore has ``-max`` 40 + 361.8 + 30 = 431.8 and a ring
   output has ``-max`` 888.8 - 27 - 361.8 = 500. The same budget holds for
   ``ring_in_ready`` and ``ring_out_ready``, which cross the same channel
   backwards.

   The valid bit is split differently. In the sending tile it passes the
   park compare after the stop register, and in the receiving tile it only
   reaches the skid enable, the ready flop and the select flops (159 ps at
   synthesis). It gets 561.8 ps in the sending tile, 30 in the channel and
   230 in the receiving tile, so ``ring_out_valid`` has ``-max`` 300 and
   ``ring_in_valid`` has ``-max`` 40 + 561.8 + 30 = 631.8.

Agent link
   The top's port budget is 355 ps. Between the tile's north pins and the
   port the top adds a clamp, a port buffer and the wire through the
   always-on strip, which we allow 80 ps, and the tile's registers may sit
   40 ps off the top's mean. The tile's agent ports get ``-max`` 355 + 80 +
   40 = 475 in both directions, which leaves 386.8 ps inside the tile.

Control and status
   ``tile_reset`` and ``agent_enable`` come from the power controller and the
   register file at the west end of the spine, and the farthest tile is about
   400 um away. We estimate a register, a gate and 400 um of buffered wire at
   about 250 ps at SS, and with the 40 ps of skew we round the budget to 400.
   This leaves 461.8 ps for the tile's own reset fanout. ``ack_error`` and
   ``ack_timeout`` run the same way back through a clamp to the sticky
   flags, and get 400 as well.

Stop number
   ``stop_id`` is tied in the top, so it never changes. It keeps the control
   budget for setup, so that every input is constrained, and ``-min 0``,
   because a tie has no launching clock and needs no hold margin. It is not
   cut by an exception.

Test ports
   40% of the period, as at the top, with the ``-min`` of the other ports.

At synthesis (``AGENT_QUEUE_DEPTH`` 16, SS, ideal clock, no wires) the tile
used these parts of its shares:

.. list-table::
   :header-rows: 1

   * - Path
     - Share
     - Used
   * - ring inputs to the select and skid registers
     - 430
     - 159
   * - ``ring_out_ready`` to the select registers
     - 430
     - 188
   * - stop register to the ring outputs but ``ring_out_valid``
     - 361.8
     - 252
   * - stop register to ``ring_out_valid``
     - 361.8
     - 501
   * - agent inputs to the link clock gate
     - 386.8
     - 146
   * - link register to the agent outputs
     - 386.8
     - 95
   * - ``tile_reset`` and ``agent_enable`` to the select registers
     - 461.8
     - 332

``ring_out_valid`` was the only miss against the even split. It is the stop
register's valid gated by the park decision, which compares sequence numbers
after the register, so the valid bit gets the split given above under Ring
hop. The data bits keep the plan's one select level.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraint
     - Reason
   * - every mode, both levels
     - case analysis on ``test_mode`` and ``scan_enable``
     - the mode's definition
   * - ``ring_off``
     - case analysis 0 on pin B of every ``ivh_iso_and`` cell
     - the clamps are closed while the ring is off. The cells are found by
       their wrapper's instance name (``*.u_and``)
   * - ``ring_off``
     - case analysis 0 on the ENA pin of the tile clock gate
     - the tile clock is stopped while the ring is off. The gate is found by
       tracing from ``u_tile_0/clk`` back through any clock buffers
   * - every top mode
     - ``set_max_delay 888.8 -ignore_clock_latency`` from ``rst_n`` and from
       ``ring_power_good``, ``set_false_path -hold`` from each
     - asynchronous inputs sampled only by a synchronizer's first stage in
       the ``clk`` domain. One period bounds the wire, so a fall of
       ``ring_power_good`` reaches the power controller within four cycles,
       inside the eight for which the rail stays in range
   * - every top mode
     - ``set_max_delay 5000 -ignore_clock_latency`` from ``cfg_rst_n``,
       ``set_false_path -hold``
     - asynchronous input sampled only by the ``cfg_clk`` reset
       synchronizer's first stage
   * - every top mode
     - ``set_max_delay 888.8 -ignore_clock_latency`` between ``cfg_clk`` and
       ``clk`` in both directions, ``set_false_path -hold`` in both
     - the request and acknowledge levels pass two-stage synchronizers, and
       the held address, data and read data are read only after the level
       has passed both stages. One ``clk`` period keeps every bit settled
       well before then

The asynchronous inputs also have an input delay of 0 on the clock that
samples them, only so that the timer starts their paths and applies the
bound. There is no clock group, no full false path and no multicycle path.
In ``ring_off`` the paths between tiles have no clock at either end and are
timed in ``func`` instead.

Flow sessions
-------------

The placement, tree, routing and ECO sessions read the functional SDC and
then change two things that no sign-off mode reads (flow/test_free.tcl and
flow/tile_margin.tcl). Reports and sign-off read each mode's own SDC.

- ``test_mode`` and ``scan_enable`` are released from case analysis and
  paths from them are false. Their nets then get buffer trees, and the shift
  paths get hold repair. Both ports are quasi-static in every sign-off mode.
- At the top, paths into a tile are repaired against 45 ps more setup
  uncertainty (72 ps in all) at the tile's clock pin. The tile's timing view,
  written by ``write_timing_model``, gives each input one setup arc without
  the on-chip variation between the tile's internal data path and its
  internal clock tree. On the build of commit adc5909, flat timing read the
  path from ``scan_in[7]`` into tile 3 26.8 ps worse than the top's sign-off
  (run top6), and the path from the ``tile_reset`` register into tile 2
  46.6 ps worse. The gap grows with the internal path, which on these
  inputs carries hold buffers for the 40 ps of skew that their budget
  allows.

The setup margins of repair are 10 ps in placement and after the tree, and
20 ps in the ECO, which repairs on the level's own extracted parasitics.

Synthesis
---------

Yosys (flow/synth.tcl) flattens each level on its own. The top reads the
tile's RTL only for its ports and keeps ``ivh_tile`` as a black box, so the
two levels can be synthesized in either order. Logic is mapped to the LVT
cells at SS by ABC with a target of 700 ps: the period less 27 ps
uncertainty, about 70 ps of flip-flop clock-to-output and setup, and about
90 ps for placed wires. SLVT is left to the resizer, which swaps cells only
where placed timing needs them.

- The kit's full and half adders are not used, and nor are the ``x1p*`` and
  ``xp*`` cells.
- Flip-flops are ``DFFHQNx1``. ``DFFHQx4`` has no scan twin and is excluded.
- Every flip-flop is named after the register it holds (``splitnets`` and
  ``rename -wire`` before mapping), to keep equivalence simple.
- The clamp and clock gate cells are instantiated in the RTL wrappers and are
  kept as they are. The flow must keep them from the resizer with
  ``set_dont_touch``.
- Every constant gets its own tie cell, so the tiles' ``stop_id`` ties sit by
  their tiles.

Scan insertion
--------------

flow/scan_swap.py replaces every ``DFFHQN`` flip-flop with the ``SDFH`` cell
of the same drive and Vt before floorplanning. SE goes to ``scan_enable`` and
SI to one tie cell until stitching. The clock gates already have
``scan_enable`` on their SE pin.

flow/scan_stitch.py runs after global placement, before any port buffering
or repair. Each level has its own chains:

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
   * - Tile
     - ``scan_in[0]`` to ``scan_out[0]``, ``scan_in[1]`` to ``scan_out[1]``
     - ``clk``
   * - Top
     - ``scan_in[16]`` to ``scan_out[16]``, ``scan_in[17]`` to
       ``scan_out[17]``
     - ``clk``
   * - Top
     - ``scan_in[18]`` to ``scan_out[18]``
     - ``cfg_clk``

The flip-flops of each clock are ordered in bands across the placement,
alternating direction, and the order is cut into runs whose lengths differ by
at most one. Each run starts at the end nearer its scan input pin. A run that
would end on the first stage of an ``ivh_sync2`` or ``ivh_reset_sync`` is
reordered, because the scan output would then be a second load on that
stage outside scan mode. The last flip-flop drives its scan output through a
new buffer, which replaces the RTL's tie or feedthrough. Every ``SDFH``
inverts from SI to QN, so a chain of odd length inverts. Length, polarity and
the first and last flip-flop of every chain are written to
``reports/scan_chains.txt`` beside the stitched database.
