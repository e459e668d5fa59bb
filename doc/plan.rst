Bombarral-IVH plan
==================

Bombarral-IVH is the invalidation hub of one mesh slice. The home node takes
invalidations from the slice's home agent, gives each a 16-bit sequence
number in one global order and sends it once round a one-way ring of eight
stops, one stop per caching agent. Every stop delivers every invalidation to
its agent, keeps it in a table until the agent acknowledges it, and forwards
it. A sync follows the invalidations round the ring as a token. Each stop
holds the token until every earlier invalidation has been acknowledged there,
and the home node reports completion when the token comes back.

The eight stops are hardened tiles on VDD_RING, which the package regulator
switches off when every agent of the slice is down. The home node, the
register port, the clamps and the L3 crossing bus are in the top on VDD and
never lose power. While the ring is off, the home node acknowledges
invalidations itself.

The design is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) with no
macros, and all storage is flip-flops. Behaviour and figures at the ports and
registers are given in Bombarral-IVH interface and are not repeated here.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Supply
     - Planned size
   * - Tile (hardened)
     - ``ivh_tile``
     - 8, ``u_tile_0`` to ``u_tile_7`` in ring order
     - VDD_RING
     - about 21,000 instances
   * - Top
     - ``ivh_top``
     - 1
     - VDD
     - about 14,000 own instances

The sizing parameter is ``AGENT_QUEUE_DEPTH`` in ``ivh_pkg``. It is set from
the first synthesis to the value in the accepted range of 8 to 24 that comes
nearest 21,000 instances a tile, and that is now 24, the end of the range. If
the tile is still far off at the end of the range, the planned size is
corrected and the function is left as it is.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
   * - Core
     - ``clk``
     - 888.8 ps (1.125 GHz)
     - home node, registers, power controller, crossing bus, and the tiles
       through one clock gate in the top
   * - Register
     - ``cfg_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - register port handshake only
   * - Scan shift
     - ``clk`` and ``cfg_clk``
     - 10 ns each
     - every chain, in shift mode only

Uncertainty is 27 ps for setup and 8 ps for hold on every clock, and cell
and net delays are derated by 5% early and late for on-chip variation. Core
skew is held to 100 ps across the hierarchy and to 40 ps between the two
registers of every ring hop (see Budgets). The design has no divided clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Synchronizer
     - Clears
   * - ``rst_n``
     - port, asynchronous
     - ``ivh_reset_sync``, two ``clk`` stages
     - every control flip-flop of the ``clk`` domain. The power state goes to
       OFF, so the clamps close and ``tile_reset`` is asserted
   * - ``cfg_rst_n``
     - port, asynchronous
     - ``ivh_reset_sync``, two ``cfg_clk`` stages
     - the register port handshake only
   * - ``tile_reset``
     - power controller register
     - none, it is synchronous to the tile clock
     - every control flip-flop of the eight tiles

Every control flip-flop has a synchronous reset, because no ASAP7 scan
flip-flop has an asynchronous one. The rail status synchronizer and the
register port's handshake are the exceptions (see Register port). Assertion and release both pass the two
synchronizer stages. Wide data registers (flit data, table entries, held
register port fields) have no reset, and their valid bits do. The 544
crossing-bus flip-flops have no reset at all, so no reset disturbs the L3
stream.

All control and status state lives in the ``clk`` domain on VDD. A reset of
``cfg_clk`` alone therefore changes no register and no power state, and a
reset of ``clk`` alone leaves a register access waiting until the ``clk``
domain is out of reset. The outcome of each reset alone at the ports is given
in the interface note, section Resets.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC mode
     - Case analysis
     - Checked
   * - Functional
     - ``func``
     - ``test_mode`` = 0, ``scan_enable`` = 0, clamps open, tile clock running
     - setup at SS, hold at SS and FF
   * - Ring off
     - ``ring_off``
     - ``test_mode`` = 0, ``scan_enable`` = 0, clamps closed, tile clock
       gate off
     - setup at SS, hold at SS and FF
   * - Scan shift
     - ``shift``
     - ``test_mode`` = 1, ``scan_enable`` = 1, both clocks at 10 ns
     - setup and hold

Port budgets and the written reason for every timing exception are in
Bombarral-IVH constraints.

Units
-----

.. list-table:: Top (``ivh_top``, VDD)
   :header-rows: 1

   * - Unit
     - Function
   * - ``ivh_ingress``
     - two-entry skid buffer on the mesh ingress with a registered
       ``ingress_ready``, opcode decode
   * - ``ivh_sequencer``
     - numbering, sync stamping, sync queue, choice of the next injected
       flit, local acknowledge in OFF, drain token
   * - ``ivh_home_ring``
     - injection register driving stop 0, return register fed by stop 7,
       ``RING_COUNT`` and ``LOCAL_ACK_COUNT``, home copy of the token in
       flight
   * - ``ivh_completion``
     - completion queue and the completion bypass
   * - ``ivh_power_ctrl``
     - power state, clamp enable, ``tile_reset``, tile clock enable, ingress
       hold
   * - ``ivh_cfg_regs``
     - register port handshake and the registers
   * - ``ivh_l3_pipe``
     - crossing bus, 272 bits by two stages
   * - ``ivh_iso_and``
     - clamp, one kit AND2 cell kept with ``dont_touch``
   * - ``ivh_sync2``, ``ivh_reset_sync``, ``ivh_clock_gate``
     - wrappers for the synchronizers and the kit ICG cell

.. list-table:: Tile (``ivh_tile``, VDD_RING)
   :header-rows: 1

   * - Unit
     - Function
   * - ``ivh_stop_ring``
     - the hop: stop register, skid entry, registered selects, rotating
       arbiter
   * - ``ivh_agent_table``
     - the agent's outstanding invalidations, pointers, address compare, head
       number
   * - ``ivh_agent_port``
     - link output register, acknowledge input register, acknowledge
       compare, timeout
   * - ``ivh_token_park``
     - park compare, parked token register, release decision

Pipeline
--------

A message enters the ingress skid at the edge of its ingress transfer. The
skid has two entries and ``ingress_ready`` is a flip-flop set from the next
occupancy and the ingress hold, so no port input reaches it combinationally. In the cycle after the transfer the skid head is decoded. An
invalidation takes the next sequence number and is loaded into the injection
register. A reserved opcode is dropped and sets ``INGRESS_ERROR``. The
counter ``next_seq`` starts at 0 after ``rst_n`` and counts every injected or
locally acknowledged invalidation.

A sync is stamped with ``next_seq`` - 1, the number of the last invalidation
before it (16'hFFFF before the first). When the sync queue is empty, no token
is on the ring, the injection register is free and the completion queue has
room, the sync goes straight into the injection register as a token.
Otherwise it waits in the sync queue while later invalidations pass it into
the ring, and a queued sync is injected ahead of the next invalidation once
those conditions hold. At most one token is on the ring, and it is injected
only with a completion entry free, so a returning token is never refused.
With the sync queue full, a further sync waits in the skid and ingress
stalls.

The injection register acts as the stop register upstream of stop 0 and is
taken when the clamped ``ring_in_ready`` of stop 0 is high. From there a flit
moves one stop a cycle while nothing stalls it. ``ring_out_ready`` of stop 7
is tied high, and the return register loads the clamped valid and token bits
of stop 7 at every edge. The rest of the flit is not returned, because the
home node keeps the stamp, tag and drain bit of the token in flight.
Invalidations are counted into ``RING_COUNT`` at injection and out at their
return.

Return latency
   A sync on an idle ring (power state ON, every table empty, no sync
   waiting) is seen on the completion port 11 edges after its ingress
   transfer. Edge by edge, for an ingress transfer at edge E:

   .. list-table::
      :header-rows: 1

      * - Edge
        - Register loaded
      * - E
        - ingress skid head
      * - E + 1
        - injection register (decode, stamp and sync bypass in cycle E)
      * - E + 2
        - stop register of stop 0
      * - E + 3 to E + 9
        - stop registers of stops 1 to 7
      * - E + 10
        - return register
      * - E + 11
        - ``completion_valid`` sampled high

   In the cycle after E + 10 the returning token drives ``completion_valid``
   and ``completion_data`` from the return register and the home copy of the
   token, through a few gates and a multiplexer, when the completion queue
   is empty. This bypass is the only output of the top that is not driven
   straight from a flip-flop, and without it the completion would be sampled
   at E + 12. If ``completion_ready`` is low, the token enters the queue at
   E + 11 and stays presented with the same data.

Throughput
   The ring sustains one invalidation a cycle when every agent is enabled,
   holds its ready high and acknowledges each invalidation no more than
   ``AGENT_QUEUE_DEPTH`` edges after its link transfer, and
   ``completion_ready`` is high. Every stage then moves one flit an edge.
   The skid head is popped at every edge, so its second entry stays empty and
   the registered ready stays high. The injection register is emptied at
   every edge by stop 0's registered ready. Every stop register loads at
   every edge, and the return register never refuses. The only condition
   that can stall a stop is its table space rule, and the table depth below
   is chosen so that it never does. The window in which
   ``invalidations_per_kcycle`` is counted is defined in the interface note,
   and one lost cycle in it fails the target.

The stop
--------

Hop
   The hop is fixed: stop register, wire through the tile and across the
   channel, one select level, next stop register. The stop register loads
   through one AND-OR level from three registered one-hot selects (upstream
   flit, this stop's skid entry, parked token). The selects are computed one
   cycle ahead from the next state of the skid and the park register. Reset
   clears them, so no reset gate sits in the hop. With the upstream selected
   and ``ring_in_valid`` low, the register loads an empty flit.

   The stop register holds through its own clock gate, because ASAP7 has no
   enable flip-flop and a feedback multiplexer would be a second select
   level. It loads at an edge when it is free and the table space rule
   allows. It is free when it is not offering a flit downstream (it is empty,
   or it holds a token that parks) or when its flit is taken
   (``ring_out_ready`` high).

   The skid entry holds one flit, also behind a clock gate. It captures
   ``ring_in`` at every transfer that the stop register does not take. The
   stop register takes the skid flit before any new upstream flit, so order
   is kept. ``ring_in_ready`` is a flip-flop that is 1 when the skid will be
   empty after the edge, so no ready signal is combinational round the ring.

   ``ring_out_valid`` is the stop register's valid bit, except for a token
   that must park, which is not offered. The 16-bit park compare is therefore
   on the valid path only. The valid and ready bits also reach a few gates of
   skid and select logic in the next stop, while the 96 data bits see only
   the select level. Both kinds of path are one-cycle hops and share the hop
   budget.

   The valid path is the longest in the hop. The split of the hop budget
   between the sending tile, the channel and the receiving tile, and what the
   first synthesis used of each share, are given in Bombarral-IVH
   constraints (Tile budgets). There the stop register to ``ring_out_valid``
   path is the only one over its share, while the receiving side uses well
   under half of its own. If placed timing of the hop does not close, the
   park decision is moved ahead of the stop register. It is then computed
   from the incoming stamp and the next head number and registered, so that
   only one AND gate follows the stop register's valid bit.

Rotating arbiter
   The arbiter chooses between the through flit (skid or upstream) and a
   parked token that may leave. A 7-bit counter from ``tile_reset`` gives the
   window number in its top three bits, so every window is 16 cycles and a
   rotation is 128 cycles. The stop has priority while the window number
   equals ``stop_id``. Every tile leaves reset at the same edge, so the
   windows line up round the ring.

   A releasable token enters whenever the skid will be empty (an upstream
   flit arriving then goes to the skid) and whenever its stop has priority.
   Once its stop's window has started while it is releasable, the token
   keeps priority until it enters, even after the window ends. Without this
   rule a stall pattern in step with the windows can starve it: with agent
   2 accepting once every 32 cycles, stop 1's register can load only in
   cycles where stop 1 never has priority. With the rule, the token gets
   priority within 112 cycles of its release (the gap from the end of its
   window to the start of the next) and enters at the first load of the stop
   register after that. When the token enters while the skid is full, the
   skid flit waits. Only one token exists, so a token never competes with
   another.

Agent table
   The table is a circular buffer of ``TABLE_DEPTH`` = ``AGENT_QUEUE_DEPTH``
   + ``TABLE_SLACK`` entries in flip-flops, with one-hot write, head and
   delivery pointers. Each entry holds the 96-bit agent flit (match flag,
   ``seq[15:0]``, payload) and its valid and loaded bits, and is written
   through its own clock gate. An invalidation in the stop register is
   written at the next edge, once however long the stop register holds it,
   when the agent enable is set. Entries are written in sequence order, so
   the head is the oldest entry at the stop.

   The stop register may load at edge t + 1 only if the table count after
   edge t, plus one when the stop register holds an invalidation still to be
   written, is less than ``TABLE_DEPTH``. The entry at the write pointer is
   valid only when the table is full and the entry after it only when one
   slot is left, so two AND-OR reductions give the rule without a counter.

   ``TABLE_SLACK`` comes from the life of one entry. An invalidation that the
   stop register loads at edge t, at a stop whose agent holds ready high and
   acknowledges d edges after the link transfer:

   .. list-table::
      :header-rows: 1

      * - Edge
        - Event
      * - t
        - stop register loads the invalidation
      * - t + 1
        - table write (count + 1) and, by bypass, link register load
      * - t + 2
        - link transfer
      * - t + 2 + d
        - acknowledge sampled into the acknowledge register
      * - t + 3 + d
        - entry retired after the compare in the cycle before (count - 1)

   The entry is counted after d + 2 edges. At one load an edge and d =
   ``AGENT_QUEUE_DEPTH``, the count after every edge is
   ``AGENT_QUEUE_DEPTH`` + 2. The rule then needs ``AGENT_QUEUE_DEPTH`` + 2 +
   1 < ``TABLE_DEPTH``, so ``TABLE_SLACK`` is 4. Two entries cover the link
   and acknowledge registers. One covers the invalidation in the stop
   register that is not yet written, and one is there because the rule reads
   the count an edge early and gives no credit for a retire at the same edge.
   At d = 0 the count is 2. The note beside ``TABLE_SLACK`` in ``ivh_pkg``
   reaches the same figure, and we agree with it.

   The head's number is kept in its own register, loaded by a write into an
   empty table and by every retire. The park compare and the acknowledge
   compare read that register, which keeps the table read off the token's
   valid path.

Match flag
   While an invalidation is in the stop register, its line address
   (``payload[45:0]``) is compared with every valid entry. The flag written
   with the entry, and delivered in bit 95 of the flit, is the OR of the
   matches. An entry that retires in that cycle still counts. A match never
   stalls the ring, and both invalidations are delivered in order.

Delivery
   The link register loads from the stop register at the edge of the table
   write when nothing undelivered is waiting, and otherwise from the entry at
   the delivery pointer, so delivery is in sequence order. Its valid holds
   with stable data until the transfer. An entry counts as delivered once it
   has left the link register. The table keeps a loaded bit for each entry
   and compares the head with the entry now in the link register.

Acknowledge and timeout
   The acknowledge input register samples ``agent_ack_valid`` and
   ``agent_ack_data[15:0]`` at every edge. In the next cycle the registered
   number is compared with the head's number, and the head must be delivered,
   that is, transferred at or before the edge that sampled the acknowledge.
   When both hold, the head retires. Any other acknowledge retires nothing and
   sends a one-cycle ``ack_error`` pulse. The timeout counter runs while the
   head is delivered and unacknowledged and restarts at every retire, so each
   entry gets its full time from the cycle it becomes a delivered head. After
   ``ACK_TIMEOUT_CYCLES`` it sends one ``ack_timeout`` pulse, not repeated
   for the same head. The top holds both events as sticky bits in
   ``ACK_ERROR`` and ``ACK_TIMEOUT``.

Agent enable
   Each stop has an ``agent_enable`` pin from the ``AGENT_ENABLE`` register.
   While it is clear, the link valid drops, the table is cleared at every
   edge, nothing new is written and acknowledges are ignored, so tokens pass
   the stop. Setting the enable again starts from an empty table.

   The enable protects the ring from an agent that is down. It does not make
   a running agent safe, because the stop then completes syncs without it.
   To avoid a completion while an agent still holds a stale line, an agent
   must stop caching, give up every line and acknowledge everything delivered
   to it before its enable is cleared, and it must keep answering until the
   enable reads clear. An agent caches only while the power state reads ON
   and its enable is set.

Token park
   The token carries its stamp in ``seq``. A token in the stop register must
   park when the table is not empty and the head's number is at or before the
   stamp, that is, when the 16-bit difference stamp minus head number, read
   as a signed number, is zero or positive. Because the head is the oldest
   entry, this covers every entry in the table. It also covers an
   invalidation that was in the stop register one cycle before the token,
   because that invalidation is written at the edge where the token loads.
   An empty table releases the token.

   A token that parks moves to the park register at the next edge, keeping
   its stamp and ``payload[16:0]`` (tag and drain bit). The stop register
   always loads at that edge, because it offers nothing downstream and the
   table cannot be full while a token is in it. The last write came from the
   flit before the token, which the space rule admitted. The parked token is
   releasable when the same compare on the current head is false. Later
   invalidations pass it, and it re-enters through the arbiter with the rest
   of its payload zero.

   The signed compare is exact while the stamp is within 32768 numbers of
   every entry it meets. At one stop, at most ``TABLE_DEPTH`` - 1
   invalidations pass a parked token (an older entry holds a slot), and at
   most 112 loads plus the skid pass it after its release. Over eight stops
   and the syncs queued behind it that is a few thousand numbers. The bound
   fails only if ``completion_ready`` is held low while more than 32768
   invalidations pass a queued sync. Its token then parks behind newer
   entries until their numbers leave the half range, so the sync completes
   late and never early.

Power
-----

The power states, their transitions and what each means at the ports are
given in the interface note, section Power. The power controller takes the
synchronized ``ring_power_good``, ``CONTROL.ISOLATE`` and the return of the
drain token. The clamp enables, ``tile_reset`` and the tile clock enable are
registered from the next state, so each changes at the edge where the state
does. The ingress hold feeds the registered ``ingress_ready`` from the next
state in the same way:

.. list-table::
   :header-rows: 1

   * - Output
     - Asserted in
   * - clamp enable (clamps open), one for each tile
     - ON, DRAINING, the last two cycles of WAKING, and always in shift mode.
       Forced closed while the ``clk`` domain is in reset
   * - ``tile_reset``
     - ``clk`` domain reset, OFF, and WAKING but its last cycle. Never in
       shift mode
   * - tile clock enable
     - WAKING, ON, DRAINING. The clock gate also opens on ``scan_enable``
   * - ingress hold
     - WAKING, DRAINING
   * - injection enable
     - ON and DRAINING while the synchronized rail is good
   * - local acknowledge
     - OFF

Ingress is held only in WAKING and DRAINING. OFF goes to WAKING only when the
synchronized rail is good and ``CONTROL.ISOLATE`` is clear, and until then
the home node keeps acknowledging invalidations and completing syncs at once.
Holding ingress from the rise of the rail instead would hang the slice when
firmware on another slice needs an invalidation from this one before it can
make the register write that clears the isolate request.

In WAKING the tiles are clocked in reset, then the clamps open, then reset is
released. Invalidations accepted in the last cycle of OFF wait in the skid
until ON, and syncs already queued complete locally, because every earlier
invalidation was acknowledged locally.

In DRAINING, ingress is held and everything already accepted is injected.
When the skid and the sync queue are empty and no token is on the ring, a
drain token is injected with ``payload[16]`` set and the last issued number
as its stamp. Its return moves the state to OFF, and it never reaches the
completion port.

A fall of the synchronized ``ring_power_good`` moves any state to OFF at the
next edge with no drain. Injection stops in that cycle. The injection
register is emptied and its invalidation counted as injected, the token in
flight completes from the home copy, and in the next cycle the whole
``RING_COUNT`` is added to ``LOCAL_ACK_COUNT``. The last tile clock edge and
the closing of the clamps fall on the same edge, so a link transfer is never
seen by the tile and missed by the agent. From the fall of the pin to that
edge is at most one cycle to the first synchronizer stage, one to the second
and one to the state, three cycles or four with a metastable first sample.
The integration rule that ``ring_power_good`` falls at least 8 cycles before
the rail leaves its range leaves four cycles of margin.

The ``ring_power_good`` synchronizer has no reset. When ``rst_n`` ends with
the rail good, the state goes from OFF to WAKING in the first cycle, so
``ingress_ready`` stays low until the end of WAKING and no invalidation is
acknowledged locally while agents may still be up.

Integration rules
   * An agent gives up its lines and has its enable cleared as under Agent
     enable before firmware sets ``CONTROL.ISOLATE``, because in OFF the home
     node acknowledges every invalidation itself.
   * Firmware sets ``CONTROL.ISOLATE`` and waits for OFF before the rail is
     switched off on purpose.
   * ``ring_power_good`` falls at least 8 cycles before VDD_RING leaves its
     range.
   * Agents cache only while the power state reads ON and their enable is
     set.
   * Every agent discards its queued invalidations and pending acknowledges
     while ``rst_n`` is asserted, and ``rst_n`` is held for at least the
     length given in the interface note. Numbering restarts at 0 after
     ``rst_n``, so an old acknowledge could otherwise retire a new entry of
     the same number and release a token early.

Clamps
   The library has no isolation cell, so every tile output that reaches
   always-on logic or a port passes an ``ivh_iso_and`` in the top, enabled by
   the power controller. Every such output is active high, so every clamp is
   an AND to 0. The OR clamp to 1 of the first plan is not built.

   .. list-table::
      :header-rows: 1

      * - Clamped tile output
        - Clamps
        - Placed
      * - ``ring_in_ready`` of stop 0
        - 1
        - spine, west end
      * - ``ring_out_valid`` and ``ring_out_token`` of stop 7
        - 2
        - spine, west end
      * - ``agent_inv_valid`` and ``agent_inv_data`` of every tile
        - 8 x 97
        - always-on strip beside the tile's agent pins
      * - ``ack_error`` and ``ack_timeout`` of every tile
        - 8 x 2
        - spine, beside the tile's control pins
      * - ``scan_out`` of every tile
        - 8 x 2
        - spine, beside the tile's control pins

   That is 811 clamps. The ``seq`` and ``payload`` outputs of stop 7 are left
   unconnected. Every clamp is placed beside its tile pin, and the net from
   the pin to the clamp carries ``dont_touch``, so no always-on buffer is
   ever driven by an unpowered output. Nets from one tile to the next carry
   no top-level cell, and their hold delay is added inside the tiles. The
   project check of clamp nets (Bombarral-IVH project checks) confirms that
   every tile output drives only tile inputs or clamp data pins, and that
   each clamp stands within 20 um of its pin.

   The clamps of each tile have their own enable (``ivh_clamp_enable``),
   placed beside the tile's agent-link clamps in its strip. Stop 0's enable
   also drives the clamp of its ready, and stop 7's the clamps of its
   return, so each tile is isolated by one signal, 8 in all. An enable is a
   register that loads the next value of ``clamp_open & ~reset``, ORed with
   ``test_mode``. The core reset is registered once after its two-stage
   synchronizer, so the synchronizer's output (``reset_next``) is the reset
   of the next cycle, and the enables close the clamps in the first cycle
   of reset exactly as the core sees it. No path runs from the reset tree
   through the 811 clamps in one cycle, and every enable follows the one
   synchronizer, so the tiles' clamps never disagree about reset.
   Synthesis keeps the eight identical registers apart, which it would
   otherwise merge into one.

Register port
-------------

The ``cfg_clk`` side holds only the handshake. A new ``cfg_req`` is started
once the acknowledge from the previous access has been low for two cycles.
At that edge ``cfg_write``, ``cfg_addr`` and ``cfg_wdata[7:0]`` are captured
into holding registers and a request level is raised. No register has a field
above bit 7. The level crosses to ``clk`` through ``ivh_sync2``. The ``clk``
side carries out the access once, on the rising edge of the synchronized
request, loads the read data into a register and raises its acknowledge
level, which crosses back through ``ivh_sync2``. When the synchronized
acknowledge is seen, the ``cfg_clk`` side captures ``cfg_rdata`` from the held
read data, lowers the request level and raises ``cfg_ack``. ``cfg_ack`` falls
in the cycle after ``cfg_req`` falls, and the ``clk`` side lowers its
acknowledge when the request level has fallen.

The held fields change only at the edge that raises the request level, and
the ``clk`` side reads them at least two ``clk`` cycles later. The read data
is loaded at the access and captured on the ``cfg_clk`` side only after the
acknowledge has passed both synchronizer stages. These paths need no
synchronizer and are timed with a maximum delay.

``cfg_rst_n`` alone returns the ``cfg_clk`` side to idle with the request
level low. The acknowledge synchronizer on the ``cfg_clk`` side has no reset,
so an acknowledge raised for a request cut by the reset is still seen, and a
new request waits for two quiet cycles so that such an acknowledge is never
taken for it. A cut access is carried out once or not at all.

A reset of ``clk`` alone holds the handshake and does not clear it. An
acknowledge cleared in reset could already be in the ``cfg_clk``
synchronizer, which would then capture the read data while a repeated access
reloads it. The request synchronizer therefore has no reset, and in reset the
acknowledge can only fall, after the request level has fallen. An access
already carried out is acknowledged with the data it read. One not yet
carried out waits until the ``clk`` domain is out of reset and is then
carried out on the reset values. Two simulation assertions in the register
port check that the read data never changes within a ``cfg_clk`` cycle of its
capture and that the held fields never change within a ``clk`` cycle of
their access.

L3 crossing bus
---------------

``ivh_l3_pipe`` is 272 bits by two register stages, 544 flip-flops with no
reset and no valid bit, exactly two cycles from port to port. It is in the
top on VDD because its flip-flops must stay powered while the ring is off.
Its pin order is a hand-off document for the L3 team.

Scan
----

Full scan uses muxed scan flip-flops. The project's own OpenDB scripts swap
them in before floorplanning and stitch the chains after global placement,
as described in Bombarral-IVH constraints (Scan insertion), so the RTL ties
the tiles' ``scan_out`` low and passes the top's chains straight through. Each tile has
two chains on ``clk``. The top has two chains on ``clk`` and one on
``cfg_clk``, so no chain mixes clocks and no lockup latch is needed. Tile
chains are apart from top chains. No chain ends on the first stage of a
synchronizer. Every clock gate takes ``scan_enable`` on its test pin. In
shift mode the clamps are open and ``tile_reset`` is held off. The chain
numbering is given in the interface note, section Test.

Floorplan
---------

The figures below are estimates from the planned sizes and are replaced by
figures from the first synthesis. The outline, the spine, the bumps and the
IR split are derived in Bombarral-IVH floorplan.

* Tile: 58% utilization, aspect 3:2 with the long side on the agent edge,
  about 78 um by 52 um. Agent pins are on the north edge, the ring input on
  the west edge and the ring output on the east edge near the south corner.
  Clock, ``tile_reset``, ``stop_id``, ``agent_enable``, scan and event pins
  are on the south edge.
* Two rows of four. The north row is placed R0 (stops 0 to 3, west to east).
  The south row is placed R180 (stops 4 to 7, east to west), so its agent
  pins face south and its control pins face the spine. Channels are at most
  12 um.
* The always-on spine between the rows, about 16 um high, holds the home
  node at its west end beside the ingress, completion and register ports,
  the crossing bus from west to east, and the clamps of the ring return and
  of the tiles' control outputs.
* Always-on strips a few rows high between each tile row and the die edge
  hold the agent-link clamps and port buffers.
* The hop from stop 3 to stop 4 runs vertically east of the tiles, across
  the bus wires. The hops from the home node to stop 0 and from stop 7 to the
  home node run at the west end. Each hop is about a tile width plus a
  channel, about 100 um, since the ring input and output are on opposite
  tile edges.
* Tiles route on M1 to M6, and the top adds M7. M8 and M9 carry VDD,
  VDD_RING and VSS from a 48 um bump array, with VDD_RING alternating with
  VSS over the tile rows and VDD with VSS over the spine.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
     - Figure
   * - Ring hop, setup at SS
     - 888.8 ps less 27 ps uncertainty less 40 ps neighbour skew, for
       clock-to-output, about 100 um of buffered wire, one select level and
       setup
     - 821.8 ps
   * - Ring hop, hold at FF
     - 40 ps neighbour skew, 8 ps uncertainty and the hold time
     - about 55 ps minimum delay, added inside the sending tile at its ring
       outputs
   * - Crossing bus, each edge segment
     - 888.8 ps less 445 ps outside the port less 27 ps
     - 417 ps
   * - Crossing bus, middle segment
     - one cycle less uncertainty between the two stages
     - 861.8 ps
   * - Static IR drop at storm power
     - 3% at 1.25 times storm power is 2.4% at storm power, since static
       drop is linear in current
     - 0.6% inside a tile and 1.8% from the bumps to the tile pins and spine
       cells, for VDD, VDD_RING and VSS alike
   * - Vt mix
     - LVT for flip-flops, SLVT for clock gates and clock buffers, which the
       insertion targets need, and elsewhere only where timing needs it
     - SLVT at most 32% of instances at each level

Round a closed ring the neighbour skews sum to zero, so some hop always
captures late, and only a small neighbour skew keeps hold at FF. Every hop is
therefore held to 40 ps: home to stop 0, each tile to the next, stop 7 to
home, and every ``ring_in_ready`` back. The top's clock tree drives the eight
tile clock pins, behind the one tile clock gate, on branches of equal length
from the gate, and the top's registers on taps that are delayed to the tiles'
flip-flops (Bombarral-IVH floorplan, Clock tree).

The storm is every stop matching at full ring occupancy with the crossing
bus toggling every cycle. Its activity for power and IR comes from the storm
run of the testbench.

Verification
------------

The protocol is modelled in Murphi at the smallest size at which requests
collide: the home node, two stops, two lines and two-bit sequence numbers,
so that numbers wrap. The message model covers tokens, acknowledges
including wrong and missing ones, agent enables, isolate, rail loss and
power-up. What the models leave out, and what their writer had to decide,
is given in Bombarral-IVH protocol models.

The self-checking testbench is written from the interface note. It checks
every port against a scoreboard, the L3 stream at every edge, and the
registers. A run is chosen with ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``storm``
     - full-rate traffic with matching lines and agents at the deepest
       acknowledge delay, ``invalidations_per_kcycle``, activity for power
   * - ``latency``
     - ``return_cycles`` on an idle ring, completion back-pressure, held
       acknowledges
   * - ``sync``
     - syncs every 64 invalidations at full rate, bursts of syncs, syncs
       passed by later invalidations, completion back-pressure
   * - ``match``
     - match flag cases that must be 1 and must be 0, acknowledges at the
       edge of the link transfer
   * - ``acks``
     - duplicate, wrong, early and empty acknowledges, timeout, agent enable
       cleared in mid-traffic and at the edge of an acknowledge
   * - ``resets``
     - ``cfg_rst_n`` alone during a storm, ``rst_n`` alone in mid-traffic, a
       register access in the first cycle after each and one waiting through
       ``rst_n``
   * - ``wrap``
     - sequence wrap with syncs in flight and stretched completion ready
   * - ``park``
     - a token parked at each stop in turn, and acknowledge periods of 32,
       64 and 128 cycles at every stop
   * - ``power``
     - isolate and drain with a slow agent, ring-off traffic, the rail
       falling and rising with the isolate bit set, power-up, unplanned rail
       loss with a parked token
   * - ``regs``
     - reset values, unlisted addresses and read-only registers, numbering
       and reserved opcodes, acknowledge errors at every stop cleared bit by
       bit, agent enables steering delivery, back-to-back accesses, the
       isolate bit and ring-off numbering
   * - ``random``
     - ten phases of random traffic, agent timing and completion ready, bad
       acknowledges, and one agent disabled twice

Project scripts cover what the sign-off command does not: a scan shift
simulation through every chain, a four-state reset simulation, flat timing
and neighbour skew across both levels, the four-state power-cycle simulation
of the final netlists, the clamp netlist check above, and utilization,
aspect, channel width and the Vt mix. They are described, with what each
leaves out, in Bombarral-IVH project checks.
