Project checks
==============

The sign-off command judges each level on its own. A few targets of the hub
are only seen on both levels together or in simulation of the netlists, and
the project checks them with its own scripts in scripts/. Each script prints
its figures as ``FIGURE <key> <value>`` lines and exits with 0 when every
target holds, 1 on a miss and 2 when it cannot run (a missing file or tool,
a crash, a report it cannot read). A check that cannot run is never a pass.

``make checks`` runs all of them on the final stage (``6_final.odb``,
``6_final.v`` and one SPEF a corner for each level). ``make checks
CHECK_STAGE=3_place`` runs them on an earlier stage. Netlists and
parasitics estimated from placement are then written from the databases
under build/checks/<stage>/, and the flat timing says so in its output.
Every script also takes its files as arguments.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checks
     - Main figures
   * - ``check-scan``
     - scan_shift_sim.py
     - a pattern shifts through every chain of both levels with the reported
       length and polarity
     - ``scan_<level>_chains_failing``
   * - ``check-xreset``
     - reset_xsim.py
     - no control output is unknown after reset from an all-unknown start
     - ``reset_unknown_samples``
   * - ``check-power-cycle``
     - power_cycle_xsim.py
     - power-down, ring-off traffic, power-up and rail loss with the tiles
       forced unknown: no always-on output unknown, no invalidation lost,
       every sync completed
     - ``power_cycle_unknown_samples``, ``power_cycle_lost_invalidations``,
       ``power_cycle_syncs_incomplete``
   * - ``check-flat-timing``
     - flat_timing.py, flat_timing.tcl
     - setup, hold and clock skew of the flat design, and every ring hop
     - ``flat_setup_worst_ps``, ``flat_hold_worst_ps``,
       ``flat_hop_skew_max_ps``
   * - ``check-clamps``
     - check_clamps.py
     - tile outputs reach only tile inputs and nearby clamps
     - ``clamp_faults``, ``clamp_worst_distance_um``
   * - ``check-targets``
     - check_targets.py
     - tile utilization and aspect, channel widths, SLVT share
     - ``target_<level>_slvt_pct``
   * - ``check-upf``
     - check_upf.tcl
     - both UPF files read into OpenROAD, every domain element found, every
       tile output into the top behind a clamp of the isolation strategy
     - ``upf_top_clamps_rtl``, ``upf_top_clamps_covered``

``make checks-bad`` runs every check once on its bad input and fails unless
each one rejects it.

Gate-level simulation
---------------------

The three simulations run in Icarus on the netlists as they are. The kit's
cell models are read in place from the platform's verilog/stdcell folder.
The kit models only RVT cells, so gate_sim.py writes models for the other
Vt flavours into the build folder from the cell names. A combinational cell
becomes a wrapper around the kit's RVT model of the same cell. A flip-flop
gets a small behavioural model, with the function taken from its name (scan
mux, edge, output polarity) and 50 ps from clock to output. Without that
delay, a flop behind more zero-delay clock buffers than its neighbour would
take the neighbour's new value at the same edge. A clock edge from or to an
unknown value leaves the flop unknown unless its next state equals its
state, as in the kit's own flop primitive. Taps, fillers and decaps become
empty modules. A flip-flop that has a kit model but no delay stops the run,
because it would race.

Scan shift
----------

The tile run simulates the tile netlist with ``test_mode`` and
``scan_enable`` high and the clock at 10 ns. A random pattern is shifted into
each chain for its length plus 96 cycles, and the output is sampled half a
period after every edge. The check finds the delay and polarity with which
the output follows the input and compares them with the stitcher's report
(build/<level>/reports/scan_chains.txt). It also asks that the output stays
unknown until the chain is full, so a shorter path to the output would show.

The top run simulates the top netlist with both clocks at 10 ns. Each tile is
replaced by a model whose outputs are 0 and whose chains are shift registers
of the length in the tile's report, one inverting stage a bit. The top run
therefore covers the top's three chains and the path of the sixteen tile
chains from ``scan_in`` through the tiles and their clamps to ``scan_out``.

Seen to fail
   With tests/cases/scan_chains_wrong_length.txt in place of the tile's
   report (length 7 for both chains), both chains failed and the script
   exited with 1::

      0      clk            7    None  inverting     none          FAIL
      FIGURE scan_tile_chains_failing 2

Left out
   The capture cycle is not simulated, and the tile chains are not shifted
   through the tile netlists at the top. Timing of the shift is left to the
   sign-off command's shift mode.

Reset
-----

reset_xsim.py simulates the top netlist with the eight tile netlists. Every
flip-flop starts unknown, and every input is unknown for three cycles. Then
``rst_n`` and ``cfg_rst_n`` are asserted for 30 ``clk`` cycles (six
``cfg_clk`` cycles) with ``ring_power_good`` high and the handshake and test
inputs low, and released for 80 cycles, which takes the ring through WAKING
to ON. Data inputs (ingress, acknowledge, register and L3 data) stay unknown
throughout. From the fourth edge after reset is asserted, ``ingress_ready``,
``completion_valid`` and every ``agent<s>_inv_valid`` are sampled at every
``clk`` edge and ``cfg_ack`` at every ``cfg_clk`` edge, and none may be
unknown.

Seen to fail
   tests/cases/reset_xsim_tile_reset_stuck.txt forces the tiles' reset net
   low (``--force``). After the clamps opened, the link valids of the tiles
   were unknown and the script exited with 1::

      UNKNOWN agent_inv_valid[1] at clk cycle 45
      FIGURE reset_unknown_samples 544

Left out
   Only the control outputs are checked. Data outputs and ``scan_out`` may
   be unknown until their registers are loaded, and the L3 bus has no reset.

Power cycle
-----------

power_cycle_xsim.py simulates the top netlist with the eight tile netlists
through these phases:

#. Reset and wake-up, with every agent enabled.
#. 400 cycles of traffic with random agent ready and acknowledge delays of
   1 to 8 cycles, random ``completion_ready`` and one sync in 16 messages,
   then a quiet point.
#. Isolate: ``AGENT_ENABLE`` cleared, ``CONTROL.ISOLATE`` set, the drain
   waited for until OFF, then ``ring_power_good`` low.
#. 200 cycles of ring-off traffic, acknowledged by the home node, then a
   quiet point.
#. Power-up: ``ring_power_good`` high, agents enabled, ``ISOLATE`` cleared,
   ON waited for, 400 cycles of traffic and a quiet point.
#. Rail loss: traffic with every agent ready, ``ring_power_good`` dropped 4
   cycles after a sync is accepted, so that its token is on the ring. The
   agents drop what they hold. 200 cycles of ring-off traffic follow, then a
   quiet point.

From 8 cycles after each fall of ``ring_power_good`` until it rises again,
every output port of every ``u_tile_*`` instance is forced unknown (the
integration rule of Bombarral-IVH interface, section Power). The testbench
checks:

* Control outputs at every edge, data outputs while their valid is high, the
  L3 bus at every edge, and every output that a tile drives through a clamp
  (``agent<s>_inv_data``, ``scan_out[15:0]``) at every edge while the tiles
  are forced. None may be unknown.
* At each quiet point, with ingress stopped and ``RING_COUNT`` at 0,
  ``NEXT_SEQUENCE`` equals the invalidations accepted, and the distinct
  invalidations delivered to each agent plus ``LOCAL_ACK_COUNT`` reach
  ``NEXT_SEQUENCE``. Any shortfall counts as lost. Before the rail loss the
  two sides must be equal. After it they may differ by the invalidations
  that were on the ring, delivered and also counted home.
* Every delivery is known, new to its agent, later than the agent's last
  one and numbered below the invalidations accepted.
* Every sync completes, in order, with its tag and the stamp of the last
  invalidation accepted before it. ``ACK_ERROR`` and ``ACK_TIMEOUT`` are 0
  at the end.

Seen to fail
   With ``--x-delay 0`` the tile outputs are forced unknown at the fall of
   ``ring_power_good``. After the isolate the clamps were already closed and
   nothing leaked, but at the rail loss the unknowns passed the still open
   clamps into the home node, and the script exited with 1::

      UNKNOWN agent_inv_valid[0] at cycle 1916
      UNKNOWN ingress_ready[0] at cycle 1917
      FIGURE power_cycle_unknown_samples 8891
      FIGURE power_cycle_syncs_incomplete 3

Left out
   The tiles' internal state is not scrambled while their rail is off, only
   their outputs. The run is one seed of random traffic. Agents that are
   disabled in mid-traffic, ``rst_n`` during the power sequence, and a rail
   loss in WAKING or DRAINING are not covered here, and are left to the
   testbench's power run on RTL.

Flat timing
-----------

flat_timing.py runs OpenSTA once for each mode (``func``, ``ring_off``,
``shift``) and corner (SS, FF), each session with one corner loaded. It
reads the tile netlist, links the top netlist over it, reads the tile's SPEF
under each of ``u_tile_0`` to ``u_tile_7`` with ``read_spef -path``, the
top's SPEF, and the mode's own SDC with the clock tree taken as built. Each
session reports:

* the worst setup and hold slack of the whole design,
* the clock skew of ``clk`` across the hierarchy, from ``report_clock_skew``
  with the clock uncertainty taken back out (limit 100 ps),
* for each of the 17 ring hops (injection register to stop 0, each stop to
  the next, stop 7 to the return register, and each ``ring_in_ready`` back),
  the worst setup and hold slack of the paths through the receiving pins, and
  the largest difference of launch and capture clock latency among them
  (limit 40 ps).

Setup is judged at SS and hold at SS and FF. In ``ring_off`` the tiles have no
clock and in ``shift`` the scan enable blocks the hop paths, so the hops show
``no path`` there.

Until the levels are routed the script runs on the placed databases with
``--estimated`` (parasitics from ``estimate_parasitics -placement``) and,
before the clock tree, ``--ideal-clocks``. The clock skew is then not
measured and hop skew reads 0, and the output says so.

Seen to fail
   tests/cases/flat_timing_tile3_late.sdc, read after the mode's SDC with
   ``--extra-sdc`` and ideal clocks, gives tile 3's registers 60 ps of clock
   latency. The four hops into and out of tile 3 showed 60 ps of skew and the
   script exited with 1::

      MISS func SS stop2_to_stop3 setup skew 60.0 ps

Left out
   Signal integrity and crosstalk are not analysed. On placed databases the
   wire delays are estimates and the clocks ideal.

Clamps
------

check_clamps.py reads the top's netlist with the tile netlist for the
tiles' port directions, and the top's placed database. Every net driven by
a tile output may reach only tile inputs and the A pin of a clamp, the AND2
cell of an ``ivh_iso_and`` wrapper (``*.u_clamp*.u_and``). A port, a buffer
or any other load on such a net is a fault. Each clamp's A pin must lie
within 20 um of its tile pin, measured centre to centre in x plus y. Stop 7's
unused ``seq`` and ``payload`` outputs are counted as unloaded.

Seen to fail
   The placed top (3_place) failed on its own: repair had buffered the
   ``ack_error``, ``ack_timeout`` and ``scan_out`` outputs of tiles 2 to 5,
   and the scan and status clamps of tiles 1, 6 and 7 stood 58 to 174 um from
   their tile pins::

      FAULT u_tile_2/ack_error drives the buffer place1182/A (BUFx2_ASAP7_75t_L)
      FIGURE clamp_faults 26

   ``--max-distance-um 0.1`` also fails it on distance alone.

Left out
   Clamp enables and the clamp polarity are not checked, and nor is the
   placement of the clamps in the always-on rows. Tile inputs from the top
   are not checked.

Targets
-------

check_targets.py holds both levels' databases to the targets that the
sign-off command does not measure. Tile utilization, tile aspect and channel
widths are rules of the floorplan check (scripts/check_floorplan.py), which
check_targets.py runs on the given databases and whose verdict and figures
it takes over. It adds the SLVT share of each level: instances of ``*_SL``
cells over every standard cell, taps, fillers and decaps left out, at most
32%.

Seen to fail
   With ``--slvt-max-pct 0.1`` both levels failed and the script exited
   with 1::

      FAIL  tile SLVT share    55 of 9157 cells, 0.6%, at most 0.1%

Left out
   The tile utilization is the floorplan's, from the scan netlist's cell
   area. The placed utilization with taps and repair is printed by the
   floorplan check but not judged. The spine height and the always-on strips
   are not checked.

Power intent
------------

The power intent is in constraints/ivh_top.upf and constraints/ivh_tile.upf.
The top has two domains, PD_TOP on VDD and PD_RING with the eight tiles on
VDD_RING, and one isolation strategy on the ring domain's outputs, clamp
value 0, which describes the AND clamps that the RTL already holds. OpenROAD's
``read_upf`` takes no supply commands and stores what it reads without
matching it to the netlist, so the supplies stand as comments and the power
grid scripts bind them. check_upf.tcl links the synthesized netlists (the
tile's under each tile instance), reads the UPF, and fails on any warning from
``read_upf``, on a domain element that names no instance, and on a tile output
that reaches the always-on logic other than through a clamp cell whose other
input is the isolation signal. It then compares the clamps in the RTL with
those that the strategy covers (811 of 811 on the synthesized netlists).
``make check-upf-bad`` reads a UPF whose ring domain names a tile that does
not exist and must fail. The check does not read the placed or routed
netlists, where repair buffers the isolation signal.

