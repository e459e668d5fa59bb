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
     - power_cycle_xsim.py, power_cycle_tb.v
     - planned power-down, ring-off traffic, power-up and a rail loss in
       mid-traffic, with the tiles' outputs and flip-flops unknown while the
       rail is out: no always-on output unknown, tile reset held, no
       invalidation lost, no sync completed early or left incomplete
     - ``power_cycle_unknown_samples``, ``power_cycle_lost_invalidations``,
       ``power_cycle_early_completions``, ``power_cycle_syncs_incomplete``
   * - ``check-flat-timing``
     - flat_timing.py, flat_timing.tcl
     - setup and hold of the flat design, clock skew over every core
       register, and every ring hop
     - ``flat_setup_worst_ps``, ``flat_hold_worst_ps``,
       ``flat_skew_max_ps``, ``flat_hop_skew_max_ps``
   * - ``check-clamps``
     - check_clamps.py
     - tile outputs reach only tile inputs and nearby clamps
     - ``clamp_faults``, ``clamp_worst_distance_um``
   * - ``check-tile-outputs``
     - check_tile_outputs.py
     - every tile output bit of the top netlist drives only tile inputs and
       clamp A pins, and every clamp takes A straight from a tile pin
     - ``tile_outputs_violations``, ``tile_outputs_clamped``
   * - ``check-targets``
     - check_targets.py
     - tile utilization and aspect, channel widths, SLVT share
     - ``target_<level>_slvt_pct``
   * - ``check-upf``
     - check_upf.tcl
     - both UPF files read into OpenROAD, every domain element found, every
       tile output into the top behind a clamp of the isolation strategy
     - ``upf_top_clamps_rtl``, ``upf_top_clamps_covered``

``make check-storm-ir`` reads the sign-off results of both levels in
build/signoff/ instead of a stage, so ``make signoff`` runs it after the two
sign-off runs. It runs storm_activity.py, which shows from the annotated
activity that each level's power and IR come from the storm workload, and
ir_storm_scaled.py, which adds the two levels' static drops at 1.25 times
storm power against 3% (Bombarral-IVH integration, section Static IR drop).
It fails when either fails, and keeps their output in build/checks/storm/.

``make checks-bad`` runs every check on its bad inputs and fails unless each
one rejects them. For flat timing it also asks for the expected MISS lines.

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
through a planned power cycle and an unplanned loss of the rail, with traffic
running through both. The testbench is scripts/power_cycle_tb.v, and the
script writes the tile hooks that it includes (tile pins, forces and the
list of flip-flops) from the two netlists. The sequence is:

#. Reset with ``ring_power_good`` high, then ON. ``POWER_STATUS`` must read
   ON with the rail good, the clamps open and the tile reset low.
#. 400 cycles of traffic, then a quiet point.
#. Planned power-down. Traffic keeps running and agent 3 is slowed, so that
   the drain token waits at its stop. ``CONTROL.ISOLATE`` is written through
   the register port, and the testbench waits for OFF. ``POWER_STATUS`` must
   then read the clamps closed and the tile reset set. ``ring_power_good``
   falls, and the rail leaves its range 8 cycles later.
#. 200 cycles of ring-off traffic, then a quiet point.
#. Power-up with traffic running. The rail comes back, ``ring_power_good``
   rises 16 cycles later, and ``POWER_STATUS`` must still read OFF with the
   clamps closed and the tile reset set, because ``ISOLATE`` is still set.
   ``ISOLATE`` is then cleared, and after ON 400 cycles of traffic end in a
   quiet point.
#. Rail loss. With every agent ready, traffic runs for 100 cycles, and
   ``ring_power_good`` falls 4 cycles after the next sync is accepted, so
   that its token is on the ring. The agents drop what they hold and stop
   acknowledging. The rail leaves its range 8 cycles later. 200 cycles of
   ring-off traffic follow, then a quiet point, after which
   ``POWER_STATUS`` must read OFF with the rail not good, the clamps closed
   and the tile reset set.
#. The rail returns with ``ISOLATE`` clear, ``ring_power_good`` rises 16
   cycles later and the hub wakes to ON. 400 cycles of traffic end in a
   quiet point.

Outside the rail loss, each agent is ready in 7 cycles of 8 and acknowledges
each delivery 1 to 8 cycles after it, in delivery order. From 60 cycles
before the ``ISOLATE`` write until OFF, agent 3 acknowledges 49 cycles after
each delivery. ``completion_ready`` is high in 7 cycles of 8, one message in
16 is a sync, and the addresses fall on a few lines, so that the stops see
matches.

The rail leaves its range 8 cycles after ``ring_power_good`` falls (the
integration rule of Bombarral-IVH interface, section Power, and the default
of ``--x-delay``). While it is out, every output port of every ``u_tile_*``
instance is forced unknown. As it leaves its range, every flip-flop of every
tile (3,212 a tile) is also set unknown through the state of its gate_sim
model, so the tiles come back with unknown state and only their reset makes
them known. The run fails on any of these:

* An unknown always-on output. ``ingress_ready``, ``completion_valid``,
  ``agent<s>_inv_valid`` and ``l3_out_data`` are sampled at every ``clk``
  edge and ``cfg_ack`` at every ``cfg_clk`` edge. ``completion_data``,
  ``agent<s>_inv_data`` and ``cfg_rdata`` are sampled while their valid or
  acknowledge is high, and ``agent<s>_inv_data`` and ``scan_out[15:0]`` at
  every edge while the rail is out.
* A clamped output (``agent<s>_inv_valid``, ``agent<s>_inv_data``) that is
  not 0 while the rail is out.
* A ``tile_reset`` pin that is not held from the rail leaving its range until
  ``ring_power_good`` is back, and a tile that sees no clock edge in reset
  after ``ring_power_good`` rises.
* A control output of a tile (``agent_inv_valid``, ``ring_out_valid``,
  ``ring_in_ready``, ``ack_error``, ``ack_timeout`` at its pins) that is
  unknown after the tile's reset releases.
* An edge at a tile's ``clk`` pin while the rail is out.
* An invalidation lost at a quiet point. With ingress stopped, the agents
  idle and every sync completed, ``RING_COUNT`` must be 0 and
  ``NEXT_SEQUENCE`` must equal the invalidations accepted. For every agent,
  its distinct deliveries plus ``LOCAL_ACK_COUNT`` must reach
  ``NEXT_SEQUENCE``, and any shortfall counts as lost. Before the rail loss
  the two sides must be equal. After it they may differ by the invalidations
  that were on the ring, delivered and also counted home.
* A ring-off count out of bounds. Between the first two quiet points,
  ``LOCAL_ACK_COUNT`` must rise by at least the invalidations accepted after
  the ``ISOLATE`` write completed and at most those accepted after it began.
* An early completion. A sync accepted in ON must not complete before every
  invalidation up to its stamp has been acknowledged at every stop at an
  earlier edge, unless a rail loss came between. The first ingress transfer
  after the ``ISOLATE`` write comes in OFF, so by then every invalidation
  accepted before the write must have been acknowledged at every stop.
* A late or wrong completion. A sync accepted in OFF must complete within 11
  cycles of its acceptance or of the previous completion. Every sync
  completes in order, with its tag and the stamp of the last invalidation
  accepted before it, and ``ACK_ERROR`` and ``ACK_TIMEOUT`` read 0 at the
  end.
* A bad delivery. Every delivery is known, new to its agent, later than the
  agent's last one and numbered below the invalidations accepted.

The run must also reach five quiet points and two power-ups. A run that has
failed stops at the end of the phase, because unknowns in the home node slow
Icarus down by orders of magnitude. A figure missing from the simulation's
output stops the check with exit 2. The script prints the checkout commit,
marked when tracked files are modified, and the sha256 of both netlists, so
that every figure can be tied to the netlists it came from. ``--force FILE``
forces the nets listed in FILE (one ``net value`` a line, relative to the top
instance) from the start of the run, and is for showing that the check
fails.

A development run on the routed netlists of the previous build (not a
sign-off run) passed with these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``power_cycle_invalidations``
     - 1,911
   * - ``power_cycle_syncs``
     - 137
   * - ``power_cycle_samples``
     - 3,971
   * - ``power_cycle_rail_off_samples``
     - 716
   * - ``power_cycle_unknown_samples``
     - 0
   * - ``power_cycle_lost_invalidations``
     - 0
   * - ``power_cycle_early_completions``
     - 0

Seen to fail
   tests/cases/power_cycle_clamp_enable_high.txt, read with ``--force``,
   ties high the enable net at B of stop 3's link valid clamp. Forcing a
   cell pin forces its whole net, so the clamps on that branch of the enable
   stay open as well. In a development run, tile 3's unknown link valid
   passed its clamp once the rail was out, and the script exited with 1::

      UNKNOWN agent_inv_valid[3] at cycle 931
      FIGURE power_cycle_unknown_samples 597

   With ``--x-delay 0`` the rail leaves its range at the fall of
   ``ring_power_good`` itself. At the planned power-down the clamps and the
   tile reset are already set by then, but at the rail loss they are not.
   In a development run the testbench reported ``tile_reset`` not held with
   the rail out, unknowns passed into the always-on logic and one sync never
   completed. The script exited with 1::

      FIGURE power_cycle_unknown_samples 430
      FIGURE power_cycle_syncs_incomplete 1

   ``make checks-bad`` runs both.

Left out
   The tiles' clock-gate latches are not set unknown with the flip-flops.
   ``ring_out_token`` is treated as flit data, so it is not among the tile
   control outputs that must be known after reset. A rail loss in WAKING or
   DRAINING, ``rst_n`` during the power sequence and agents disabled in
   mid-traffic are not covered. The run is one seed of random traffic.

Flat timing
-----------

flat_timing.py runs OpenSTA once for each mode (``func``, ``ring_off``,
``shift``) and corner (SS, FF), each session with one corner loaded. It
reads the tile netlist, links the top netlist over it, reads the tile's SPEF
under each of ``u_tile_0`` to ``u_tile_7`` with ``read_spef -path``, the
top's SPEF, and the mode's own SDC with the clock tree taken as built. Files
given with ``--extra-sdc`` are read after the mode's SDC.

OpenSTA passes no clock edge through an ICG whose ``ENA`` or ``SE`` is held
at 1, although the cell then passes every edge. Stop 7's stop gate, whose
ready is tied high, is one, and in ``shift`` every gate is. Each session
finds these pins and sets them to logic don't-care (``set_logic_dc``) so that
the clock reaches the registers behind the gate, and the script prints how
many there were.

Each session then reports:

* the worst setup and hold slack of the whole design,
* the clock arrival at every core register, that is every register of
  ``clk`` (those of ``cfg_clk`` are left out), taken as the mean of the
  early and the late arrival at its clock pin. The derates are the same
  both ways, so this is the arrival without them,
* for each of the 17 ring hops (injection register to stop 0, each stop to
  the next, stop 7 to the return register, and each ``ring_in_ready`` back),
  the worst setup and hold slack of the paths through the receiving pins and
  the hop's skew.

The arrivals of every core register and of every clock gate's ``CLK`` pin
are written to <work>/<mode>_<corner>_arrivals.txt. The script prints them as
two tables, one for the registers and one for the clock gates, grouped by
tile and by unit of the top, with count, smallest, largest and mean arrival
and spread. The flat clock skew is the latest minus the earliest arrival over
all core registers (limit 100 ps). A core register without a clock arrival
is a miss, unless its clock stops at an ICG whose ``ENA`` and ``SE`` are both
held at 0. In ``ring_off`` that is the tile clock gate, and the registers
behind it are counted and printed. OpenSTA's ``report_clock_skew`` is not
used, because its worst pair on the routed design was the check at a clock
gate's enable, not a pair of registers.

A hop's skew is the largest difference in arrival between a clocked core
register in the fan-in of one of the hop's pins and one in its fan-out
(limit 40 ps). The ``pairs`` column counts the register pairs. With the
clock tree built, a hop with timed paths but no register pair is a miss. The
difference of ``source_clk_latency`` and ``target_clk_delay`` on each path,
which the script used before, reads only the capture latency once the clocks
are propagated, so it is now used with ``--ideal-clocks`` alone.

Setup is judged at SS, hold and both skews at SS and FF. A hop with no timed
path reads ``no path``. In ``ring_off`` the tiles' registers have no clock,
so the hops have none.

Until the levels are routed the script runs on the placed databases with
``--estimated`` (parasitics from ``estimate_parasitics -placement``) and,
before the clock tree, ``--ideal-clocks``. With ideal clocks the clock skew
and the arrival tables are not produced, and hop skew comes from the clock
latencies set in the SDC (0 when there are none). The output says so.

The port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), and with propagated clocks each session prints that
mean. In the top's sign-off the tiles are macros and their registers are left
out of the mean. In the flat run the tiles' flip-flops (3,212 a tile) are in
it, so the reference is earlier and input hold reads worse by the
difference. In a
development run on the previous routed build the reference was 20.9 ps
earlier at FF, and ``l3_in_data[153]`` had -3.4 ps of hold slack in flat
timing against +17.5 ps in the top alone, on the same path.

Seen to fail
   tests/cases/flat_timing_tile3_late.sdc, read with ``--extra-sdc`` and
   ideal clocks, gives tile 3's registers 60 ps of clock latency. The four
   hops into and out of tile 3 showed 60 ps of skew and the script exited
   with 1::

      MISS func SS stop2_to_stop3 setup skew 60.0 ps

   tests/cases/flat_timing_tile3_clock_late.sdc, read with propagated
   clocks, adds 150 ps on the net from tile 3's clock pin to its loads
   inside the tile. Both the flat skew and the hops of tile 3 missed and
   the script exited with 1 in a development run::

      MISS func SS clock skew 181.9 ps
      MISS func SS stop3_to_stop4 setup skew 159.9 ps

   ``make checks-bad`` runs both in ``func`` at SS and also asks for these
   MISS lines, so that each case fails on skew and not on a miss of the
   design.

Left out
   Signal integrity and crosstalk are not analysed. On placed databases the
   wire delays are estimates and the clocks ideal. The clock gates'
   arrivals are printed but not judged.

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

Tile outputs
------------

check_tile_outputs.py reads the top netlist, the tile netlist for the tiles'
port directions, and the kit's LEF files (R, L and SL) for the pin
directions of the standard cells. Every output bit of every tile instance
may drive only tile input pins and the A pin of a clamp, with no always-on
cell between. A clamp is an instance named ``*.u_clamp*.u_and``, and it
must be an AND2 cell of any drive strength and Vt. These are violations:

* a tile output whose net has another driver,
* a tile output that drives a top port, a clamp enable, a buffer, an
  inverter or any other cell,
* a tile output tied to a constant,
* a clamp whose A pin is not driven straight from a tile output pin.

A tile output with no load is counted as unloaded and is not a violation. A
clamp that is not an AND2, a cell without LEF pin directions, tile instances
other than ``u_tile_0`` to ``u_tile_7`` and a statement that cannot be parsed
stop the check with exit 2. In ``make checks`` it runs on the final
netlist, after repair, which the power intent check does not read.

A development run on the routed top of the previous build gave these
figures.

.. list-table::
   :header-rows: 1

   * - Tile output bits
     - Count
   * - checked (199 a tile)
     - 1,592
   * - to clamp A pins
     - 811
   * - to tile inputs
     - 686
   * - unloaded (tile 7's unused ``seq`` and ``payload`` outputs)
     - 95
   * - violations
     - 0

Seen to fail
   tests/cases/tile_outputs_buffered_clamp.v holds a small ``ivh_tile`` and
   ``ivh_top`` in which tile 2's link valid reaches its clamp through a
   buffer and tile 5's ``ack_error`` drives a top port with no clamp. Run
   with that file as both netlists, the script exited with 1::

      VIOLATION u_tile_2/agent_inv_valid drives the buffer buffer_tile2_valid/A (BUFx2_ASAP7_75t_R) on net g_stop[2].u_clamp_inv_valid.data_in
      VIOLATION u_tile_5/ack_error drives the top port tile5_ack_error with no clamp
      VIOLATION the clamp g_stop[2].u_clamp_inv_valid.u_and takes A from tile2_valid_buffered driven by buffer_tile2_valid/Y (BUFx2_ASAP7_75t_R), not straight from a tile output
      FIGURE tile_outputs_violations 3

Left out
   The placement of the clamps and their distance from the tile pins are
   left to the clamp check. The source of each clamp's enable is not
   checked, and nor are the tile inputs.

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
The top has PD_TOP on VDD and one domain for each tile on VDD_RING
(PD_RING_0 to PD_RING_7), because each tile's clamps have an enable of
their own. Each tile domain has one isolation strategy on its outputs,
clamp value 0, whose isolation signal is that tile's clamp enable, and which
describes the AND clamps that the RTL already holds. OpenROAD's
``read_upf`` takes no supply commands and stores what it reads without
matching it to the netlist, so the supplies stand as comments and the power
grid scripts bind them. check_upf.tcl links the synthesized netlists (the
tile's under each tile instance), reads the UPF, and fails on any warning from
``read_upf``, on a domain element that names no instance, and on a tile output
that reaches another domain other than through a clamp cell whose other
input is its strategy's isolation signal. Domains that the make rule names
in ``SWITCHED_TOGETHER`` (``PD_RING_*``) share the switched supply, so the
ring hops between tiles need no clamp. It then compares the clamps in the
RTL with those that the strategies cover (811 of 811 on the synthesized
netlists).
``make check-upf-bad`` reads a UPF whose domain of tile 7 names a tile that
does not exist and must fail. The check does not read the placed or routed
netlists, where repair buffers the isolation signal.

