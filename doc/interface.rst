Bombarral-IVH interface
=======================

Bombarral-IVH takes invalidations from the slice's home agent, numbers them
in one global order and sends each round a one-way ring of eight stops, one
stop per caching agent. This note gives what is seen at the ports and the
registers, cycle by cycle where it matters, so that a testbench can be
written from it alone. The pipeline and the floorplan behind it are in the
Bombarral-IVH plan.

All times are in cycles of ``clk`` unless a clock is named. An *edge* is a
rising edge of ``clk``. A valid/ready transfer happens at an edge where both
are sampled high.

Ports of ``ivh_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk``
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - ``cfg_clk``
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``ring_power_good``
     - in
     - 1
     - async
     - VDD_RING is in range
   * - ``ingress_valid``, ``ingress_ready``
     - in, out
     - 1, 1
     - ``clk``
     - mesh ingress handshake
   * - ``ingress_data``
     - in
     - 128
     - ``clk``
     - ingress message
   * - ``completion_valid``, ``completion_ready``
     - out, in
     - 1, 1
     - ``clk``
     - completion handshake
   * - ``completion_data``
     - out
     - 32
     - ``clk``
     - completion message
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1, 1
     - ``cfg_clk``
     - register request, write when 1
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 8, 32
     - ``cfg_clk``
     - byte address, write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``cfg_clk``
     - register acknowledge, read data
   * - ``l3_in_data``
     - in
     - 272
     - ``clk``
     - L3 crossing bus, west side (256 data, 16 sideband)
   * - ``l3_out_data``
     - out
     - 272
     - ``clk``
     - L3 crossing bus, east side
   * - ``agent<s>_inv_valid``, ``agent<s>_inv_ready``
     - out, in
     - 1, 1
     - ``clk``
     - link to agent s (s = 0 to 7)
   * - ``agent<s>_inv_data``
     - out
     - 96
     - ``clk``
     - agent flit
   * - ``agent<s>_ack_valid``
     - in
     - 1
     - ``clk``
     - acknowledge from agent s
   * - ``agent<s>_ack_data``
     - in
     - 24
     - ``clk``
     - acknowledge message
   * - ``test_mode``, ``scan_enable``
     - in
     - 1, 1
     - static, shift
     - test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - shift clocks
     - scan chains (see Test)

``l3_in_data`` and ``l3_out_data`` are listed bit by bit, in pin order, in
the L3 crossing bus pin order.

Message formats
---------------

Ingress message (``ingress_data``)
   .. list-table::
      :header-rows: 1

      * - Bits
        - Invalidation (opcode 00)
        - Sync (opcode 01)
      * - [127:126]
        - 2'b00
        - 2'b01
      * - [125:79]
        - ignored
        - ignored
      * - [78:0]
        - payload, sent unchanged to every agent
        - [15:0] sync tag, the rest ignored

   The line address of an invalidation is payload[45:0]. Opcodes 2'b10 and
   2'b11 are reserved. A reserved message is accepted and dropped, and sets
   ``INGRESS_ERROR.RESERVED``.

Agent flit (``agent<s>_inv_data``)
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - [95]
        - match: another invalidation of the same line was outstanding at
          this stop when this one was entered
      * - [94:79]
        - ``seq[15:0]``, the invalidation's sequence number
      * - [78:0]
        - payload from the ingress message

Acknowledge (``agent<s>_ack_data``)
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - [15:0]
        - sequence number of the invalidation acknowledged
      * - [23:16]
        - reserved, ignored

Completion (``completion_data``)
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - [31:16]
        - stamp: sequence number of the last invalidation accepted before
          the sync (16'hFFFF if none since reset)
      * - [15:0]
        - sync tag from the ingress message

Ring flit (inside the design, between stops)
   ``valid``, ``token``, ``seq[15:0]`` and ``payload[78:0]``, 97 bits. An
   invalidation carries its number and payload. A token carries its stamp in
   ``seq`` and the sync tag in ``payload[15:0]``, and ``payload[16]`` is set
   for the internal drain token, which never reaches the completion port. The
   other payload bits of a token are not carried by a parked token and have
   no meaning.

Normal operation
----------------

Numbering
   Every accepted invalidation gets the next sequence number. The first
   after ``rst_n`` gets 0, and numbers wrap from 16'hFFFF to 0. A sync is
   stamped with the number of the last invalidation accepted before it.
   Numbering does not depend on the power state.

Delivery
   While the power state is ON, every invalidation is delivered once to
   every stop whose agent enable is set, in sequence order, on that agent's
   link. ``agent<s>_inv_valid``, once asserted, holds with stable data until
   the transfer, except as given under Resets and Power.

Acknowledge
   An agent acknowledges every invalidation delivered to it, in delivery
   order, by one cycle of ``agent<s>_ack_valid`` carrying its number. The
   acknowledge may be sampled at the edge of the link transfer or at any
   later edge. An acknowledge whose number equals that of the oldest
   delivered, unacknowledged invalidation at the stop retires it. Any other
   acknowledge (a stale, duplicate or wrong number, or one with nothing
   delivered outstanding) retires nothing and sets ``ACK_ERROR[s]``.
   Acknowledges are ignored while the stop's agent enable is clear and while
   the stop is in reset.

Acknowledge timeout
   An invalidation becomes the oldest delivered one at a stop at its link
   transfer, or at the edge after the one that samples the acknowledge of the
   one before it, whichever is later. An acknowledge sampled within 1023
   edges of that edge is in time. If none is sampled by the 1024th edge,
   ``ACK_TIMEOUT[s]`` is set. The invalidation stays outstanding.

Match flag
   The match flag of invalidation B at stop s is 1 when an earlier
   invalidation A of the same line address was outstanding in stop s's table
   when B was entered there. In port terms: the flag must be 1 if A's
   acknowledge had not been sampled when B's link transfer happened; it must
   be 0 if A's acknowledge was sampled at an edge before the edge of B's
   ingress transfer; between those two, either value is correct. An A
   cleared from the table by the agent enable, a tile reset or ``rst_n``
   counts as acknowledged at the edge it was cleared. Both A and B are
   delivered, in order. A match never stalls the ring.

Sync and completion
   A sync completes when every invalidation numbered at or before its stamp
   (in the 16-bit order, see below) has been acknowledged at every enabled
   stop. Completions leave ``completion_data`` in sync order. Later
   invalidations may be delivered before an earlier sync completes.
   ``completion_valid``, once asserted, holds with stable data until the
   transfer.

Sequence order
   Number a is at or before number b when the 16-bit difference b - a,
   read as a signed number, is zero or positive. The waiting sync is the
   oldest one whose token has not come home, queued or on the ring. A
   completion waiting on the port does not count. Numbering pauses while
   the next number lies 16384 past that sync's stamp. The two-entry ingress
   skid then takes two more invalidations before ``ingress_ready`` falls,
   so at most 16385 are accepted after the sync. Every compared pair lies
   within half the range, and the order is never ambiguous.

Figures the testbench measures
------------------------------

Return latency
   With the power state ON, the ring empty, every table empty and no sync
   waiting, a sync transferred on the ingress at edge E drives
   ``completion_valid`` high so that it is sampled high at edge E + 11.
   ``return_cycles`` is that difference, 11.

Throughput
   With ``completion_ready`` and every ``agent<s>_inv_ready`` high, every
   agent enabled and acknowledging each invalidation no more than
   ``AGENT_QUEUE_DEPTH`` (24) edges after its link transfer, and ingress
   offering an invalidation every cycle, the ingress accepts one
   invalidation at every edge. ``invalidations_per_kcycle`` is counted over
   a window of at least 2000 cycles that opens at the edge where the first
   invalidation reaches agent 7 and closes before ingress traffic stops, with
   no syncs in the window. The target is 1000.

L3 crossing bus
   The value sampled on ``l3_in_data`` at edge E is driven on
   ``l3_out_data`` after edge E + 1, to be sampled at edge E + 2. The bus has
   no valid bit and is passed unchanged. It has no reset, and no reset or
   power state changes it.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``. The requester raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and
holds them until ``cfg_ack`` is high. ``cfg_rdata`` is valid while
``cfg_ack`` is high after a read. The requester then lowers ``cfg_req``, and
the port lowers ``cfg_ack`` in a later cycle. A new request may be raised
once ``cfg_ack`` is low. Every access is carried out once in the ``clk``
domain before ``cfg_ack`` rises. A read of an address not listed returns 0,
and a write to it has no effect. Bits outside a register's listed fields
read 0, and writes to them have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x49564801
     - design identifier
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ISOLATE``: power the ring down, and keep it down
   * - 0x08
     - ``AGENT_ENABLE``
     - RW
     - 0xFF
     - [7:0] one enable a stop
   * - 0x0C
     - ``POWER_STATUS``
     - RO
     - 0x40 (bit 4 follows the rail)
     - [1:0] state (0 OFF, 1 WAKING, 2 ON, 3 DRAINING), [4] rail good
       (synchronized), [5] clamps open, [6] tile reset
   * - 0x10
     - ``ACK_ERROR``
     - W1C
     - 0
     - [7:0] a wrong acknowledge was seen at stop s
   * - 0x14
     - ``ACK_TIMEOUT``
     - W1C
     - 0
     - [7:0] an acknowledge timed out at stop s
   * - 0x18
     - ``NEXT_SEQUENCE``
     - RO
     - 0
     - [15:0] number that the next invalidation will get
   * - 0x1C
     - ``RING_COUNT``
     - RO
     - 0
     - [7:0] invalidations injected and not yet returned home
   * - 0x20
     - ``LOCAL_ACK_COUNT``
     - RO
     - 0
     - [15:0] invalidations acknowledged by the home node, including those
       on the ring at a rail loss (wraps)
   * - 0x24
     - ``INGRESS_ERROR``
     - W1C
     - 0
     - [0] a reserved opcode was received

The access timing below holds with both clocks at their rated frequencies and
the ``clk`` domain out of reset. The port takes a request at the first
``cfg_clk`` edge that samples ``cfg_req`` high and ``cfg_ack`` low, but no
earlier than the fourth edge after the one at which the previous ``cfg_ack``
was first sampled high, and after ``cfg_rst_n`` no earlier than the edge
given under Resets. Counted from the edge R that takes the request:

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Access carried out in the ``clk`` domain
     - third ``clk`` edge after R, or the fourth when the request's
       synchronizer resolves late
   * - ``cfg_ack`` first sampled high (edge A)
     - ``cfg_clk`` edge R + 4
   * - ``cfg_ack`` first sampled low
     - the ``cfg_clk`` edge after the first one that samples ``cfg_req`` low
   * - Next request taken
     - ``cfg_clk`` edge A + 4 at the earliest

The crossing's uncertainty stays on the ``clk`` side. Four ``clk`` cycles are
shorter than one ``cfg_clk`` cycle, so edge R + 1 always samples the finished
access and A does not vary. A write takes effect from the ``clk`` edge that
carries it out, and a read returns the register as it stood in the cycle
before that edge. A requester that lowers ``cfg_req`` at once and raises it
again as soon as ``cfg_ack`` is low completes one access every 8 ``cfg_clk``
cycles (40 ns). The wait before the next request lets the previous
acknowledge clear the port's synchronizer, so that it is never taken for the
new request.

Power
-----

The ring (all eight stops) is on VDD_RING, and the rest is on VDD. The power
state moves as follows.

.. list-table::
   :header-rows: 1

   * - State
     - Ingress
     - Invalidations
     - Syncs
     - Clamps, tile reset, tile clock
   * - OFF
     - open
     - acknowledged by the home node, not delivered
     - completed in order, at once. One transferred at edge E, with no
       older sync waiting and ``completion_ready`` high, is sampled on
       ``completion_valid`` at edge E + 3.
     - closed, asserted, stopped
   * - WAKING
     - held (``ingress_ready`` low)
     - none accepted
     - none accepted
     - closed then open, asserted then released, running
   * - ON
     - open
     - delivered round the ring
     - completed when the token returns
     - open, released, running
   * - DRAINING
     - held
     - those already accepted are delivered
     - those already accepted complete
     - open, released, running

While the clamps are closed, every bit of ``agent<s>_inv_valid`` and
``agent<s>_inv_data`` is 0.

Transitions:

* After ``rst_n`` the state is OFF.
* OFF to WAKING when the synchronized ``ring_power_good`` is 1 and
  ``CONTROL.ISOLATE`` is 0. With the isolate bit set, the state stays OFF and
  the home node keeps acknowledging, whatever the rail does.
* WAKING lasts 10 cycles: 8 with the tile clock running in reset, one with
  the clamps open, one with reset released. Then ON.
* ON to DRAINING when ``CONTROL.ISOLATE`` is 1. Ingress stops, everything
  already accepted is injected, and a drain token follows it. When the drain
  token returns, the state goes to OFF.
* From any state, one cycle after the synchronized ``ring_power_good`` falls,
  the state goes to OFF with no drain. Every invalidation on the ring is
  counted as acknowledged, whether or not it was delivered, and every
  accepted sync then completes in order.

A sync or invalidation that meets a power change is handled by the state in
which it leaves the home node for the ring. An invalidation that is accepted
while ON and not delivered before a rail loss may or may not reach each agent;
the testbench must accept either, and must still see every sync complete.

Integration rules
   * ``ring_power_good`` falls at least 8 cycles before VDD_RING leaves its
     range. Until then the tile outputs are defined.
   * Before firmware sets ``CONTROL.ISOLATE``, every agent has given up its
     lines and had its enable cleared, because in OFF the home node
     acknowledges invalidations without asking any agent. Firmware then waits
     for state OFF before the rail is switched off on purpose.
   * Agents may cache lines only while ``POWER_STATUS`` reads ON and their
     agent enable is set.
   * Before firmware clears an agent's enable, that agent stops caching,
     gives up every line and acknowledges everything delivered to it. It
     keeps answering until the enable reads clear. Once it reads clear, the
     agent sends no acknowledge for anything delivered before. The enable is
     set again before the agent caches anything.
   * Once the power state leaves ON, every agent drops what it holds and
     everything it owes, and sends no acknowledge for it later. This is the
     rule of ``rst_n`` (see Resets) applied to a drain and a rail loss.

Agent enable
   With its enable clear, a stop delivers nothing, retires everything in
   its table at once and enters nothing new, so tokens pass it. The link
   valid may drop without a transfer in the cycle after the enable clears.
   Invalidations that reach the stop before the enable is set again are not
   delivered to it.

Resets
------

Each of the three resets acts alone as follows. No port accepts a transfer
while the logic behind it is in reset: ``ingress_ready``,
``completion_valid`` and every ``agent<s>_inv_valid`` are low, and
``cfg_ack`` stays low until the access has been carried out.

``rst_n``
   Asynchronous input, synchronized in two ``clk`` stages and registered
   once more, so the ``clk`` domain enters and leaves reset at the third
   ``clk`` edge after ``rst_n`` falls or rises. It must be at least 4 cycles
   low. It clears the ``clk`` domain: numbering restarts at 0, every
   register returns to its reset value, the power state goes to OFF and the
   tiles are held in reset. Invalidations and syncs accepted before it are
   dropped without completion. Every agent must discard its queued
   invalidations and pending acknowledges while ``rst_n`` is low, and must
   send no acknowledge for them after it rises. The L3 bus is not touched. A
   register access not yet carried out when the ``clk`` domain enters reset
   waits. It is carried out on the reset values at the first ``clk`` edge
   after the domain leaves reset, or later as the access timing gives. An
   access carried out up to the edge at which the domain enters reset is not
   repeated. Its ``cfg_ack`` follows as usual, during the reset or after it,
   and a read returns the value from before the reset. After ``rst_n`` rises
   the ring powers up as from OFF, and ``ingress_ready`` rises at the end of
   WAKING.

``cfg_rst_n``
   Asynchronous input, synchronized in two ``cfg_clk`` stages. It must be at
   least 2 ``cfg_clk`` cycles low, so that one edge samples it cleanly. It
   resets only the register port's handshake. No register, no power state and
   no traffic changes. An access cut by it is either carried out once or not
   at all. A request raised before the fifth ``cfg_clk`` edge after it rises
   is taken at that edge, or up to two edges later when the acknowledge of an
   access cut by it is still crossing or a synchronizer resolves late. From
   the seventh edge on the access timing holds. At power-up, ``rst_n`` must
   rise no earlier than the fourth ``cfg_clk`` edge after ``cfg_rst_n``
   falls, so that the handshake is reset before the ``clk`` domain leaves
   reset. Otherwise the handshake keeps its power-up state, which can carry
   out an access of its own once ``rst_n`` has ended.

``tile_reset``
   Internal, from the power controller: asserted while the ``clk`` domain
   is in reset, in OFF, and in WAKING until the last cycle. It empties every
   stop: the stop registers, the tables, parked tokens and the priority
   window counters, which all restart together.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two invalidations of one line at one stop
     - Both delivered in order; the later carries the match flag (see Match
       flag).
   * - A token and the acknowledge that would free it, in one cycle
     - The token parks and leaves in a later cycle. A completion is never
       reported before the last acknowledge at or before its stamp has been
       sampled at every enabled stop.
   * - An acknowledge and the delivery of the same entry, at one edge
     - The acknowledge is accepted and retires the entry.
   * - An acknowledge and the agent enable clearing, in one cycle
     - Order free: the entry is retired either way, and no error is set.
   * - A register write and a power state change, in one cycle
     - Both take effect. A rail loss goes to OFF whatever is written; a
       write of ``ISOLATE`` takes effect from the next state decision.
   * - Writes to a W1C register while a flag is being set
     - The flag being set wins and stays 1.
   * - Ingress during DRAINING and WAKING
     - Held: ``ingress_ready`` is low.
   * - Ingress during OFF
     - Accepted and acknowledged by the home node.
   * - A released token and traffic on a full ring
     - The token gets priority from the first cycle of its stop's window in
       which it is releasable, and keeps it until it enters the ring at the
       next load of the stop register. It also enters at the next load of
       the stop register, in or out of its window, whenever the stop's skid
       entry will be empty. It re-enters within 112 cycles in which the
       downstream stop is ready. It never waits for table room.

Priority windows
   A stop's window lasts 16 cycles. The stops own their windows in turn,
   stop 0 first, so each window comes back every 128 cycles. Every stop counts
   the cycles from the release of ``tile_reset``. The first cycle with it
   released, which is the last cycle of WAKING, is cycle 0, and stop s owns
   cycles 16s to 16s + 15 of every 128. At the ports, the first ON cycle,
   which ends at the first edge E0 at which ``ingress_ready`` is sampled high
   after WAKING, is cycle 1. Stop s therefore owns the cycle that ends at edge
   E0 + n when (n + 1) mod 128 lies between 16s and 16s + 15. Every WAKING
   restarts the count in the same way.

Test
----

``scan_in[2s+c]`` and ``scan_out[2s+c]`` are chain c of tile s (s = 0 to 7,
c = 0 and 1). ``scan_in[16]`` and ``scan_in[17]`` are the top's chains on
``clk``, and ``scan_in[18]`` is the top's chain on ``cfg_clk``. In shift mode
(``test_mode`` = 1, ``scan_enable`` = 1) both clocks run at 10 ns, the clamps
are open and the tiles are out of reset. Every chain inverts, because the
scan flip-flop has only an inverted output, and the chain's length and
polarity are given in runs/ for each build.

Ports of the hardened tile ``ivh_tile``
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - tile clock, gated in the top
   * - ``tile_reset``
     - in
     - 1
     - synchronous reset, active high
   * - ``stop_id``
     - in
     - 3
     - stop number, tied in the top
   * - ``agent_enable``
     - in
     - 1
     - the stop's agent enable
   * - ``ring_in_valid``, ``ring_in_token``, ``ring_in_seq``, ``ring_in_payload``
     - in
     - 1, 1, 16, 79
     - flit from the upstream stop
   * - ``ring_in_ready``
     - out
     - 1
     - registered: this stop can take a flit at the next edge
   * - ``ring_out_valid``, ``ring_out_token``, ``ring_out_seq``, ``ring_out_payload``
     - out
     - 1, 1, 16, 79
     - flit to the downstream stop
   * - ``ring_out_ready``
     - in
     - 1
     - registered ready of the downstream stop
   * - ``agent_inv_valid``, ``agent_inv_ready``, ``agent_inv_data``
     - out, in, out
     - 1, 1, 96
     - agent link
   * - ``agent_ack_valid``, ``agent_ack_data``
     - in
     - 1, 24
     - agent acknowledge
   * - ``ack_error``, ``ack_timeout``
     - out
     - 1, 1
     - one-cycle event pulses
   * - ``test_mode``, ``scan_enable``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the tile's two chains
