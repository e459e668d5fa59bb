Bombarral-IVH integration
=========================

Bombarral-IVH is one hard block, ``ivh_top``, placed once in each mesh
slice. It holds eight hardened tiles (``ivh_tile``, the ring stops) on
VDD_RING and the home node, register port, power controller, clamps and L3
crossing bus on VDD. The slice supplies the two clocks, the three
asynchronous inputs (``rst_n``, ``cfg_rst_n``, ``ring_power_good``), the
bumps of the three supply nets and the timing at the ports given here. This
note collects what the slice needs from the committed constraints, the
interface and plan notes and the flow scripts. Behaviour at the ports is in
Bombarral-IVH interface and is not repeated.

Two kinds of figure appear below. Budgets, clocks and rules are taken from
the committed sources and hold for every build. The outline, the bumps and
the scan chain lengths are those of the current build, that is, the
floorplan and placement now in the build folder of each level. They move
with the netlists and are read again from the same reports for a later
build.

Outline and pins
----------------

In the current build the die is 336.582 um by 124.200 um, from the tile's
abstract of 69.822 um by 46.980 um. The signal pins stand on these edges
(pin heights and layers are derived in Bombarral-IVH floorplan, section West
end, and the L3 bits are listed one by one in Bombarral-IVH L3 crossing bus
pin order):

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``ingress_*``, ``completion_*``, ``cfg_*``, ``ring_power_good``,
       ``rst_n``, ``clk``, ``test_mode``, ``scan_*``, ``l3_in_data``
   * - East
     - ``l3_out_data``
   * - North
     - ``agent0_*`` to ``agent3_*``
   * - South
     - ``agent4_*`` to ``agent7_*``

Signals are routed on M1 to M7. M8 and M9 carry the block's power grid, and
its supply pins are on M9 under the bumps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func`` and ``ring_off``
     - Period in ``shift``
     - Uncertainty, setup / hold
   * - ``clk``
     - 888.8 ps (1.125 GHz)
     - 10 ns
     - 27 ps / 8 ps
   * - ``cfg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - 27 ps / 8 ps

The two clocks are asynchronous to each other. There is no clock group and
no full false path between them. The register port handshake crosses through
two-stage synchronizers in both directions, and the constraints bound those
paths with a maximum delay of one ``clk`` period and leave them without a
hold check (Bombarral-IVH constraints, section Exceptions). Cell and net
delays are derated by 5% early and late in every mode.

Every port budget is set with ``at_mean_arrival`` and so counts from the
mean arrival of its clock at the block's own registers once the clock tree
is built, not from the edge at the ``clk`` or ``cfg_clk`` pin. In the top's
sign-off the tiles are macros, and their registers are left out of the
mean. The uncertainty is taken inside the block on every port path.

This gives the rule for the slice's clock tree: the edge at the block's
``clk`` pin must lead the slice's own register clock by the clock insertion
that the block reports from its pin to that mean arrival, so that the
block's registers and the slice's registers at the two ends of a port path
see the same edge. ``cfg_clk`` follows the same rule with its own
insertion. The hand-off Liberty models are written with the clock tree
propagated and a source latency of 0, so their arcs from ``clk`` and
``cfg_clk`` already carry the insertion.

.. list-table:: Mean clock arrival at the top's registers, all modes (release 1.0: run rel2, commit e8055bc; release 1.1: run rel12, commit a942e0e)
   :header-rows: 1

   * - Clock
     - Build
     - SS
     - TT
     - FF
   * - ``clk``
     - release 1.0
     - 479.0 ps
     - 356.4 ps
     - 288.4 ps
   * - ``clk``
     - release 1.1
     - 289.8 ps
     - 214.8 ps
     - 174.4 ps
   * - ``cfg_clk``
     - release 1.0
     - 61.6 ps
     - 45.1 ps
     - 35.7 ps
   * - ``cfg_clk``
     - release 1.1
     - 64.9 ps
     - 46.5 ps
     - 36.2 ps

The port registers of run rel2 stand within 32.4 ps of that mean at SS,
and those of run rel12 within 18.2 ps. The edge at the block's ``clk`` pin
must therefore lead the slice's own register clock by 289.8 ps at SS with
release 1.1's views, and by 479.0 ps with release 1.0's. The hand-off
views follow the build they come from, so the lead is read from the views
that are delivered.

Port budgets
------------

A ``-max`` input delay is the part of the cycle that the slice may use, from
the block's mean clock arrival to the input pin. A ``-max`` output delay is
the part that the slice needs from the output pin to its own register. Every
``-min`` is 0, so the block credits nothing from outside for hold. The
slice covers its own hold time, and any skew between its registers and the
block's mean arrival, with its own cell and wire delays.

In every mode each input, the clock pins included, is driven by
``BUFx2_ASAP7_75t_R`` (pin Y), and each output drives 4.0 fF. The top's
sign-off configuration lists the same budgets, driver and load by port
pattern.

Functional and ring-off modes
   ``func`` and ``ring_off`` read the same budgets. ``ring_off`` differs only
   in its case analysis: every clamp enable and the tile clock gate enable
   are held at 0, so the tiles have no clock and every tile output reaches
   the always-on logic as 0. ``test_mode`` and ``scan_enable`` are 0 in both.

   .. list-table::
      :header-rows: 1

      * - Ports
        - Dir
        - Clock
        - Counted from
        - Max (ps)
        - Min (ps)
      * - ``ingress_valid``, ``ingress_data``, ``completion_ready``
        - in
        - ``clk``
        - mean ``clk`` arrival
        - 400
        - 0
      * - ``ingress_ready``, ``completion_valid``, ``completion_data``
        - out
        - ``clk``
        - mean ``clk`` arrival
        - 400
        - 0
      * - ``agent<s>_inv_ready``, ``agent<s>_ack_valid``,
          ``agent<s>_ack_data``
        - in
        - ``clk``
        - mean ``clk`` arrival
        - 355
        - 0
      * - ``agent<s>_inv_valid``, ``agent<s>_inv_data``
        - out
        - ``clk``
        - mean ``clk`` arrival
        - 355
        - 0
      * - ``l3_in_data``
        - in
        - ``clk``
        - mean ``clk`` arrival
        - 445
        - 0
      * - ``l3_out_data``
        - out
        - ``clk``
        - mean ``clk`` arrival
        - 445
        - 0
      * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
        - in
        - ``cfg_clk``
        - mean ``cfg_clk`` arrival
        - 2000
        - 0
      * - ``cfg_ack``, ``cfg_rdata``
        - out
        - ``cfg_clk``
        - mean ``cfg_clk`` arrival
        - 2000
        - 0
      * - ``test_mode``, ``scan_enable``, ``scan_in[17:0]``
        - in
        - ``clk``
        - mean ``clk`` arrival
        - 355.5
        - 0
      * - ``scan_out[17:0]``
        - out
        - ``clk``
        - mean ``clk`` arrival
        - 100
        - 0
      * - ``scan_in[18]``
        - in
        - ``cfg_clk``
        - mean ``cfg_clk`` arrival
        - 2000
        - 0
      * - ``scan_out[18]``
        - out
        - ``cfg_clk``
        - mean ``cfg_clk`` arrival
        - 2000
        - 0

   The scan inputs keep 40% of their clock's period, as in shift, because
   the scan flip-flop's check on its scan input does not depend on the
   enable. No receiver may sample ``scan_out`` in functional use. Its 100 ps
   only keeps the path timed.

Shift mode
   Both clocks run at 10 ns, and every port gets 40% of that period against
   the clock of its interface or chain.

   .. list-table::
      :header-rows: 1

      * - Ports
        - Dir
        - Clock
        - Counted from
        - Max (ps)
        - Min (ps)
      * - ``ingress_*``, ``completion_*``, ``agent<s>_*``, ``l3_in_data``,
          ``test_mode``, ``scan_enable``, ``scan_in[17:0]``
        - in
        - ``clk``
        - mean ``clk`` arrival
        - 4000
        - 0
      * - ``ingress_ready``, ``completion_valid``, ``completion_data``,
          ``agent<s>_inv_*``, ``l3_out_data``, ``scan_out[17:0]``
        - out
        - ``clk``
        - mean ``clk`` arrival
        - 4000
        - 0
      * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
          ``scan_in[18]``
        - in
        - ``cfg_clk``
        - mean ``cfg_clk`` arrival
        - 4000
        - 0
      * - ``cfg_ack``, ``cfg_rdata``, ``scan_out[18]``
        - out
        - ``cfg_clk``
        - mean ``cfg_clk`` arrival
        - 4000
        - 0

Asynchronous inputs
   The three asynchronous inputs have the same constraints in every mode.
   Each is sampled only by the first stage of a two-stage synchronizer. It
   gets an input delay of 0 on the sampling clock, only so that the timer
   starts its path, and a maximum delay from the port to that stage with the
   clock latency ignored. It has no hold check. The slice can drive them at
   any time, within the rules under Power sequencing.

   .. list-table::
      :header-rows: 1

      * - Port
        - Sampled on
        - Bound, port to first stage
        - First stage
      * - ``rst_n``
        - ``clk``
        - 888.8 ps
        - ``u_reset_sync_core.stage1``
      * - ``ring_power_good``
        - ``clk``
        - 888.8 ps
        - ``u_power_ctrl.u_sync_rail.stage1``
      * - ``cfg_rst_n``
        - ``cfg_clk``
        - 5000 ps
        - ``u_reset_sync_cfg.stage1``

Supplies and power intent
-------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Supplies
     - Switched
     - Bumps
   * - VDD
     - the top: home node, register port, power controller, clamps and
       their enables, L3 crossing bus, port buffers
     - never, always on
     - 4
   * - VDD_RING
     - the eight tiles, through their VDD pins
     - by the package regulator, off when every agent of the slice is
       down. The die has no switch cell
     - 14
   * - VSS
     - both
     - never
     - 17

The tiles' VDD and VSS pins are their M6 straps, joined from M7 in the top.
VDD_RING is one grid over the die, since one M9 strap in each end column
joins the two tile rows across the spine.

The power intent is in constraints/ivh_top.upf and constraints/ivh_tile.upf.
The top has PD_TOP, which is the top itself on VDD and VSS, and one domain a
tile, PD_RING_0 to PD_RING_7 (``u_tile_0`` to ``u_tile_7``) on VDD_RING and
VSS. The tile file has the single domain PD_TILE. Each PD_RING domain has an
isolation strategy on its outputs with clamp value 0, located in the parent,
whose isolation signal is that tile's clamp enable
(``g_enable[s].u_clamp_enable.clamp_enable``, active low). The strategies
describe the clamps that the RTL already holds and add no cell. OpenROAD
reads no supply commands, so the supplies stand in the files as comments and
the grid scripts bind them. A flow that reads supply sets must bind PD_TOP to
VDD and VSS and every PD_RING domain to VDD_RING and VSS. The PD_RING domains
are switched together, so the ring hops from tile to tile need no clamp.

Clamps
   The kit has no isolation cell. Every tile output that reaches always-on
   logic or a port therefore passes a clamp in the top, an ``ivh_iso_and``
   wrapper around one kit AND2 cell, which drives 0 while its enable is low.
   Every such output is active high. Each tile has its own enable, a
   register (``ivh_clamp_enable``) beside its agent-link clamps, 8 in all.
   The enable is low in OFF, in WAKING but its last two cycles and while the
   ``clk`` domain is in reset, and it is forced high by ``test_mode``. The
   block holds 811 clamps. Tile to tile nets carry no top cell, and the net
   from each tile pin to its clamp carries no other load. The clamped outputs
   are listed in Bombarral-IVH plan, section Power. While the clamps are
   closed, every bit of ``agent<s>_inv_valid`` and ``agent<s>_inv_data`` is
   0.

Power sequencing
----------------

The block moves between the power states OFF, WAKING, ON and DRAINING, and
``POWER_STATUS`` reports the state and the rail, clamp and tile reset
status. What each state means at the ports is in Bombarral-IVH interface,
section Power. The registers that the power rules use are:

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Reset
     - Fields
   * - 0x04
     - ``CONTROL``
     - 0
     - [0] ``ISOLATE``: power the ring down and keep it down
   * - 0x08
     - ``AGENT_ENABLE``
     - 0xFF
     - [7:0] one enable a stop
   * - 0x0C
     - ``POWER_STATUS``
     - 0x40 (bit 4 follows the rail)
     - [1:0] state (0 OFF, 1 WAKING, 2 ON, 3 DRAINING), [4] rail good
       (synchronized), [5] clamps open, [6] tile reset

``ring_power_good`` is 1 only while VDD_RING is in its range. It must fall at
least 8 ``clk`` cycles before VDD_RING leaves its range. From its fall the
state reaches OFF in three cycles, or four when the first synchronizer stage
samples it metastable: one cycle to each stage and one to the state. The
last tile clock edge and the closing of the clamps fall on the edge that
enters OFF, so the 8 cycles leave four of margin, and the tile outputs stay
defined until then.

Power-up
   #. VDD comes into range with ``clk`` and ``cfg_clk`` running, and
      ``rst_n`` and ``cfg_rst_n`` asserted (see Resets).
   #. ``rst_n`` is released, no earlier than the fourth ``cfg_clk`` edge
      after ``cfg_rst_n`` fell, so that the register port's handshake is
      reset first. The state is OFF. The clamps are closed, the
      tiles are in reset with their clock stopped, and the home node
      acknowledges invalidations itself and completes syncs at once.
   #. VDD_RING comes into range, and then ``ring_power_good`` rises. With
      ``CONTROL.ISOLATE`` clear, its reset value, the state moves to WAKING
      once the rise has passed the synchronizer.
   #. WAKING lasts 10 cycles: 8 with the tile clock running in reset, one
      with the clamps open and one with the tile reset released. The state
      is then ON, and ``ingress_ready`` rises at the end of WAKING.
   #. Agents may cache lines only while ``POWER_STATUS`` reads ON and their
      ``AGENT_ENABLE`` bit is set.

   The rail may also come up before ``rst_n`` is released. The clamps are
   forced closed and the tiles held in reset while the ``clk`` domain is in
   reset, and when ``rst_n`` ends with the rail good, the state goes to
   WAKING in its first cycle, so ``ingress_ready`` stays low until ON.

Planned power-down
   #. Each agent stops caching, gives up every line and acknowledges
      everything delivered to it. Firmware then clears its ``AGENT_ENABLE``
      bit (see Agents).
   #. Firmware sets ``CONTROL.ISOLATE``. The state moves to DRAINING:
      ingress is held, everything already accepted is delivered, and a drain
      token follows it round the ring.
   #. When the drain token returns, the state is OFF. Firmware waits until
      ``POWER_STATUS`` reads OFF.
   #. ``ring_power_good`` falls, and VDD_RING is switched off at least 8
      cycles later.

   Every agent must be disabled before ``ISOLATE`` is set, because in OFF
   the home node acknowledges invalidations without asking any agent. While
   ``ISOLATE`` is set the state stays OFF whatever the rail does, so the rail
   may come back and ``ring_power_good`` rise with the ring kept down. The
   ring powers up, through WAKING, once ``ISOLATE`` is cleared with the rail
   good, and each
   agent's enable is set again before that agent caches anything.

Rail loss
   A fall of ``ring_power_good`` moves any state to OFF with no drain. Every
   invalidation on the ring is counted as acknowledged, whether or not it
   was delivered, and every accepted sync then completes in order. Once the
   state leaves ON, by a drain or a rail loss, every agent drops what it
   holds and everything it owes, and sends no acknowledge for it later.

Resets
   ``rst_n`` is asynchronous and active low. It must be held low for at
   least 4 ``clk`` cycles. It passes two ``clk`` synchronizer stages and one
   more register, so the ``clk`` domain enters and leaves reset at the third
   ``clk`` edge after ``rst_n`` falls or rises. It clears the whole ``clk``
   domain: numbering restarts at 0, the state goes to OFF and the tiles are
   held in reset. Invalidations and syncs accepted before it are dropped
   without completion. The L3 bus has no reset and is not touched. A
   register access is carried out once, before the reset or after it on the
   reset values (Bombarral-IVH interface, section Resets).

   ``cfg_rst_n`` is asynchronous and active low, and passes two ``cfg_clk``
   stages. It must be held low for at least 2 ``cfg_clk`` cycles. It resets
   only the register port handshake. No register, power
   state or traffic changes, and an access cut by it is carried out once or
   not at all.

Agents
   While ``rst_n`` is low, every agent must discard its queued
   invalidations and pending acknowledges, and it must send no acknowledge
   for them after ``rst_n`` rises. Numbering restarts at 0, so an old
   acknowledge could otherwise retire a new entry of the same number and
   release a sync early.

   Before firmware clears an agent's ``AGENT_ENABLE`` bit, the agent stops
   caching, gives up every line and acknowledges everything delivered to it.
   It keeps answering until the enable reads clear, and from then on sends no
   acknowledge for anything delivered before. With its enable clear, a stop
   delivers nothing and ignores acknowledges, and its link valid may drop
   without a transfer in the cycle after the enable clears.

Bumps
-----

The bumps stand on a 48 um pitch along each row and each column, staggered,
so that the sites lie on every other point of a 24 um grid. One row is
centred on the spine (y = 62.1 um) and one column on the home region at the
west end (x = 14.04 um). The rows at 14.1 and 38.1 um stand over the south
tile row and those at 86.1 and 110.1 um over the north tile row. Along a row
over the tiles the bumps alternate VDD_RING and VSS from the west, and along
the spine row VDD and VSS. The home region's column carries VDD at the spine
and VSS in the two outer rows. Columns and rows whose pads would not fit on
the die are left out.

Each bump has a 16 um pad, and its pins are the M9 straps of its net under
the pad, so the grid is fed only where the package feeds it. The array below
is printed, with the die, by::

   cd flow && python3 top_geometry.py 69.822 46.980

and the feed points are read from ``build/ivh_top/reports/bumps.txt``, which
the floorplan of the current build wrote. The report lists one point twice:
the VDD point at x = 102.108 um under the spine bump at x = 110.04 um, where
the channel feed straps of both tile rows end under the pad.

.. list-table:: Bumps of the current build, in um
   :header-rows: 1

   * - x
     - y
     - Net
     - M9 feed points (x, y)
   * - 14.04
     - 14.1
     - VSS
     - (18.140, 14.100)
   * - 62.04
     - 14.1
     - VSS
     - (58.250, 15.302), (69.495, 15.302)
   * - 110.04
     - 14.1
     - VDD_RING
     - (105.866, 14.100), (117.303, 14.100)
   * - 158.04
     - 14.1
     - VSS
     - (157.466, 15.302)
   * - 206.04
     - 14.1
     - VDD_RING
     - (205.082, 14.100)
   * - 254.04
     - 14.1
     - VSS
     - (259.898, 15.302)
   * - 302.04
     - 14.1
     - VDD_RING
     - (304.298, 14.100)
   * - 38.04
     - 38.1
     - VDD_RING
     - (30.995, 37.229), (42.650, 37.229)
   * - 86.04
     - 38.1
     - VSS
     - (82.250, 38.100), (93.495, 38.100)
   * - 134.04
     - 38.1
     - VDD_RING
     - (129.866, 37.229), (141.303, 37.229)
   * - 182.04
     - 38.1
     - VSS
     - (184.682, 38.100)
   * - 230.04
     - 38.1
     - VDD_RING
     - (229.082, 37.229)
   * - 278.04
     - 38.1
     - VSS
     - (271.898, 38.100), (283.898, 38.100)
   * - 326.04
     - 38.1
     - VDD_RING
     - (333.243, 38.100)
   * - 14.04
     - 62.1
     - VDD
     - (14.540, 62.100)
   * - 62.04
     - 62.1
     - VSS
     - (54.740, 63.600), (66.140, 63.600)
   * - 110.04
     - 62.1
     - VDD
     - (102.108, 62.100), (110.540, 60.600)
   * - 158.04
     - 62.1
     - VSS
     - (150.740, 63.600), (162.140, 63.600)
   * - 206.04
     - 62.1
     - VDD
     - (206.540, 60.600)
   * - 254.04
     - 62.1
     - VSS
     - (246.740, 63.600), (258.140, 63.600)
   * - 302.04
     - 62.1
     - VDD
     - (302.540, 60.600)
   * - 38.04
     - 86.1
     - VDD_RING
     - (30.998, 86.100), (42.656, 86.100)
   * - 86.04
     - 86.1
     - VSS
     - (82.256, 86.100), (93.498, 86.100)
   * - 134.04
     - 86.1
     - VDD_RING
     - (129.872, 86.100), (141.306, 86.100)
   * - 182.04
     - 86.1
     - VSS
     - (184.688, 86.100)
   * - 230.04
     - 86.1
     - VDD_RING
     - (229.088, 86.100)
   * - 278.04
     - 86.1
     - VSS
     - (271.904, 86.100), (283.904, 86.100)
   * - 326.04
     - 86.1
     - VDD_RING
     - (333.243, 86.100)
   * - 14.04
     - 110.1
     - VSS
     - (18.140, 110.100)
   * - 62.04
     - 110.1
     - VSS
     - (58.256, 110.100), (69.498, 110.100)
   * - 110.04
     - 110.1
     - VDD_RING
     - (105.872, 105.899), (117.306, 105.899)
   * - 158.04
     - 110.1
     - VSS
     - (157.472, 110.100)
   * - 206.04
     - 110.1
     - VDD_RING
     - (205.088, 105.899)
   * - 254.04
     - 110.1
     - VSS
     - (259.904, 110.100)
   * - 302.04
     - 110.1
     - VDD_RING
     - (304.304, 105.899)

.. list-table:: Bumps and feed points by net, current build
   :header-rows: 1

   * - Net
     - Bumps
     - Feed points
   * - VDD
     - 4
     - 5
   * - VDD_RING
     - 14
     - 20
   * - VSS
     - 17
     - 26
   * - Total
     - 35
     - 51

Static IR drop
--------------

The specification allows 3% of static drop at 1.25 times storm power. The
storm is every stop matching at full ring occupancy with the L3 bus toggling
every cycle, and its activity comes from the testbench's storm run. Static
drop is linear in current, so 3% at 1.25 times storm is 2.4% at storm power,
which Bombarral-IVH floorplan (section IR split) splits into 0.6% inside a
tile, from its M6 pins to its cells, and 1.8% in the top, from the bumps to
the tiles' pins and the spine's cells, for every net.

Each level is run through sign-off with its power and IR checks on the
storm activity. scripts/storm_activity.py reads the activity that each
run's power check annotated and shows that the run is the storm workload:
the bench run was ``+test=storm``, the match flag is set on at least 90% of
the link-valid time at every stop, every hop carries a flit in at least 95%
as many cycles as there were invalidations, ``l3_in_data`` toggles at least
0.4 times a bit a cycle on average, and at least 95% of the pins are
annotated.

scripts/ir_storm_scaled.py takes the two sign-off runs (``--tile RUN --top
RUN``), reads each net's solver log and the voltage at every instance pin,
and multiplies each worst drop by 1.25. The tile's VDD pins are on VDD_RING
at the top, so its VDD drop is listed as VDD_RING. The added rows are what a
cell sees over both levels. An always-on cell sees the top's VDD drop alone.
A ring cell sees the top's drop at its tile's worst pins plus the tile's own
worst drop, and the VSS row takes the larger of that sum and the top's own
worst VSS drop. The script exits with 1 when a figure is over 3% and with 2
when a run or one of its files cannot be read. ``make signoff`` runs both
scripts on the two sign-off runs of its own build (``make check-storm-ir``)
and fails when either fails.

.. list-table:: Static IR drop, worst, as a share of the supply (run rel15, commit 897b3d4, make check-storm-ir)
   :header-rows: 1

   * - Level
     - Net
     - At storm power
     - At 1.25 x storm
     - Limit
     - Worst at
   * - Tile
     - VDD_RING (tile VDD pins)
     - 0.341%
     - 0.426%
     - 0.6% at storm
     - ``clkroot``, the tile's clock root buffer
   * - Tile
     - VSS
     - 0.334%
     - 0.418%
     - 0.6% at storm
     - ``clkroot``
   * - Top
     - VDD
     - 1.217%
     - 1.521%
     - 1.8% at storm
     - ``output942``, the port buffer of ``agent3_inv_data[50]`` in the north
       strip (284.3, 123.4 um)
   * - Top
     - VDD_RING
     - 1.068%
     - 1.334%
     - 1.8% at storm
     - the pins of ``u_tile_4``
   * - Top
     - VSS
     - 1.660%
     - 2.074%
     - 1.8% at storm
     - ``output845``, the port buffer of ``agent2_inv_data[50]`` in the north
       strip (209.2, 123.7 um)
   * - Added
     - VDD
     - 1.217%
     - 1.521%
     - 3% at 1.25 x storm
     - always-on cells only
   * - Added
     - VDD_RING
     - 1.409%
     - 1.761%
     - 3% at 1.25 x storm
     - tile 4's pins plus the tile's own worst
   * - Added
     - VSS
     - 1.660%
     - 2.074%
     - 3% at 1.25 x storm
     - always-on; the top's and the tile's worst VSS added wherever they are
       give 2.492%

The figures at 1.25 times storm power are the sign-off runs' storm figures
multiplied by 1.25, with the supply at 0.7 V. In run rel15 the storm run
had the match flag up on 98.5% to 98.7% of cycles at each stop and on at
least 98.0% of each stop's link-valid time, every hop carried a flit in
2,063 cycles for 2,062 invalidations, ``l3_in_data`` toggled 0.499 times a
bit a cycle, and 100% of the top's 32,130 pins and the tile's 47,259 pins
were annotated (scripts/storm_activity.py).

Scan
----

Every level has full scan with muxed scan flip-flops. Each tile has two
chains on ``clk``, and the top has two chains on ``clk`` and one on
``cfg_clk``, so no chain mixes clocks. At the block's ports chain c of tile
s is ``scan_in[2s+c]`` to ``scan_out[2s+c]`` (s = 0 to 7, c = 0 and 1), and
chains 16 to 18 are the top's own. A tile chain reaches ``scan_out`` through
its tile's clamp, which is open in shift and does not invert.

Every scan flip-flop inverts from SI to QN, so a chain of odd length
inverts. The lengths below are those that the stitcher wrote for the
current build (``build/ivh_tile/reports/scan_chains.txt`` and
``build/ivh_top/reports/scan_chains.txt``). All of them are even, so no
chain inverts. The wire is that of the stitched chain inside its own level.

.. list-table:: Scan chains of the current build
   :header-rows: 1

   * - Ports
     - Clock
     - Length
     - Polarity
     - First / last flip-flop
     - Wire (um)
   * - ``scan_in[2s]`` to ``scan_out[2s]``, tile s chain 0
     - ``clk``
     - 1606
     - non-inverting
     - ``u_stop_ring.window_count\[0\]$_DFF_P_`` /
       ``u_agent_table.entry_flit\[2332\]$_DFF_P_``
     - 1889
   * - ``scan_in[2s+1]`` to ``scan_out[2s+1]``, tile s chain 1
     - ``clk``
     - 1606
     - non-inverting
     - ``u_agent_table.entry_flit\[1770\]$_DFF_P_`` /
       ``agent_inv_data\[3\]$_DFF_P_``
     - 1798
   * - ``scan_in[16]`` to ``scan_out[16]``
     - ``clk``
     - 610
     - non-inverting
     - ``u_completion.entry\[2\]\[2\]$_DFF_P_`` /
       ``g_enable\[7\].u_clamp_enable.open_state$_DFF_P_``
     - 2062
   * - ``scan_in[17]`` to ``scan_out[17]``
     - ``clk``
     - 610
     - non-inverting
     - ``u_completion.entry\[1\]\[13\]$_DFF_P_`` /
       ``g_enable\[3\].u_clamp_enable.open_state$_DFF_P_``
     - 1878
   * - ``scan_in[18]`` to ``scan_out[18]``
     - ``cfg_clk``
     - 42
     - non-inverting
     - ``u_reset_sync_cfg.stage1$_DFF_P_`` / ``u_cfg_regs.ack_sync$_DFF_P_``
     - 49

Shift mode is set with ``test_mode`` = 1 and ``scan_enable`` = 1, and both
clocks run at 10 ns. The clamp enables are forced open by ``test_mode``,
``tile_reset`` is never asserted in shift mode, and every clock gate opens on
``scan_enable``, the tile clock gate included. The shift budgets are in the
table under Port budgets. In functional use ``test_mode`` and
``scan_enable`` are held at 0.

Hand-off views
--------------

``make views`` writes the final views of both levels under
``build/views/ivh_tile`` and ``build/views/ivh_top``, each folder with a
manifest, and ends by checking both manifests against their folders. This
note describes the views as the make rules write them. No views folder was
read for it, and the current build has none.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
   * - GDS
     - ``<level>.gds``
     - the final layout, copied
   * - LEF
     - ``<level>.lef``
     - the abstract of the final database, written in the SS Liberty session
   * - Liberty, SS
     - ``<level>_ss.lib``
     - the timing model at SS on the SS SPEF
   * - Liberty, TT
     - ``<level>_tt.lib``
     - the timing model with the kit's TT cells on the SS SPEF. The kit has
       one set of extraction rules and the flow extracts once, so there is no
       TT extraction
   * - Liberty, FF
     - ``<level>_ff.lib``
     - the timing model at FF on the FF SPEF
   * - Gate netlist
     - ``<level>.v``
     - the final netlist, copied
   * - SPEF
     - ``<level>_ss.spef``, ``<level>_ff.spef``
     - the one extraction, copied to both corners. The manifest records that
       the two files are identical
   * - SDC
     - ``ivh_tile_func.sdc``, ``ivh_tile_shift.sdc``; ``ivh_top_func.sdc``,
       ``ivh_top_ring_off.sdc``, ``ivh_top_shift.sdc``
     - each mode's constraints as the timer holds them on the final
       database, with SS and FF loaded
   * - UPF
     - ``<level>.upf``
     - the committed power intent, copied once it has passed the power intent
       check on the final netlists
   * - Pin order
     - ``l3_pin_order.rst`` (top only)
     - flow/l3_pin_order.py, from the final top DEF and the tile's LEF
   * - Manifest
     - ``manifest.json``
     - flow/manifest.py

The Liberty models are written one corner a session, with the clock tree
propagated and a source latency of 0, from the functional constraints without
the outside driver, so that the driver is not counted into every input arc.
The top's model at each corner reads the tile's model of the same corner.

The mode SDCs are written with SS and FF loaded together, as in the routing
and ECO sessions, so that every budget counts from one register clock pin
near the mean arrival at both corners. Every port list and reference pin is
resolved, and the files need none of the project's Tcl. The stage reports
pick that pin at each corner on its own, so their port paths can differ
from these by a few ps.

The UPF of each level is checked with scripts/check_upf.tcl before it is
copied. The top's is read with the final tile netlist under every tile
instance, with the PD_RING domains switched together, and the check is
described in Bombarral-IVH project checks, section Power intent.

The manifest lists every view with its corner or mode, size and sha256, the
final database it came from (and for the top the final DEF) with its
sha256, the commit of the sources and whether the working tree had changes,
and the notes on how the Liberty, SPEF, SDC and UPF were made. The check
fails on a missing view, a file whose size or checksum differs, and a file
in the folder that the manifest does not list.

The L3 pin order is generated from the final top DEF by flow/l3_pin_order.py
and compared with the committed Bombarral-IVH L3 crossing bus pin order.
``make l3-pin-order``, and with it ``make views``, fails when the two
differ.
