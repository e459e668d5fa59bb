Protocol models
===============

The ordering rules of the hub were model-checked in Murphi before the ring
and table RTL was written. There are two models. ``model/ivh_messages.m``
holds the messages between the home node, two stops and their agents, and a
message that a state does not expect is an error. ``model/ivh_stop.m`` holds
one stop cycle by cycle, with the pipeline of the plan and no other stall or
bypass. Both are checked by rumur, and ``make model`` runs them outside CI
(``model/model.mk``). The generated C is compiled with ``-O2 -mcx16
-pthread`` and every verifier runs on three threads with a limit of five
minutes. A run that is over time, crashes or cannot find rumur fails.

Message model
-------------

The model holds the home node with its numbering, a sync queue of two and
the injection register, two stops each with a stop register, a park register
and a table of two entries, and an agent per stop. Sequence numbers are two
bits wide, so they wrap every four invalidations, and the park compare is
the sign of the two-bit difference. Invalidations carry one of two line
addresses.

Agents take deliveries at any time and acknowledge in order. They also send
stale, duplicate and wrong numbers, and they may stop acknowledging. The
environment covers ingress in every state, agent enables with the
integration rule on clearing them, ``ISOLATE`` and its drain, rail loss and
power-up, ``rst_n``, and local acknowledges while OFF. Rail loss and its
move to OFF are one step.

The home node issues a number only while every live number and stamp lies
within two of it. This is the two-bit image of the bound on invalidations
outstanding, and it allows one invalidation to pass a queued sync or a
parked token.

The checks are:

- at most one token is on the ring;
- a sync completes only when no invalidation at or before its stamp is on
  the ring, in a table or held by an agent, unless the ring went off;
- completions leave in sync order, and a sync completed at once in OFF has
  no older sync pending;
- every agent receives invalidations in sequence order, each once, with no
  gap while it stays enabled and the ring stays ON;
- a correct acknowledge retires the oldest delivered entry, and a stale,
  duplicate or wrong one retires nothing;
- the match flag is set whenever the agent still holds an invalidation of
  the same line;
- a drain ends with every table empty and nothing owed by an agent;
- no deadlock. A ``calm`` flag may be set once, after which ingress,
  firmware, the rail and resets stop for good. From then on every rule makes
  progress, so we run rumur's deadlock check (``stuck``) and accept a stuck
  state only when it is quiescent: ring, tables, agents and sync queue empty
  and the state ON or OFF.

Stop model
----------

The model holds one stop as the plan builds it: stop register, one skid
entry with ``ring_in_ready`` equal to the skid being empty, a table of
three entries with its address compare over two lines, the link register
(as one entry marked linked), the acknowledge register and its compare, the
park register, and the rotating arbiter with its keep-priority rule. The
window is two cycles and the rotation is two stops, so the stop has priority
in two cycles of every four. The stop register loads from the skid, the
upstream or the parked token, and the table space rule holds back the
through path only.

The environment is an upstream stop register that may offer an invalidation
or a token every cycle and holds it until taken, a downstream ready that
changes arbitrarily every cycle, and an agent with an arbitrary ready that
acknowledges the oldest invalidation it holds, or sends a duplicate, in any
cycle from the edge of the link transfer on.

The checks are:

- no flit is lost, repeated or reordered on ``ring_out`` or on the agent
  link;
- a token leaves only when no entry at or before its stamp is in the table
  or held by the agent, and never ahead of an earlier invalidation;
- the table never overflows;
- a correct acknowledge retires the head and a duplicate retires nothing;
- the match flag is set if the same line is still held at the link
  transfer, and is clear if every older invalidation of the line had its
  acknowledge sampled before the new one arrived at the stop;
- a releasable parked token re-enters after at most two cycles with the
  downstream ready, which is (stops - 1) x window cycles in the model.

Sequence numbers in this model are four bits wide. Within one stop every
operation on numbers is unchanged by adding the same value to all of them,
so after each edge the numbers are stored relative to the next one expected
downstream. The wrap is still covered, since every difference is taken
modulo 16. Two and three bits were tried first. The upstream may run at
most half the number space ahead of a live stamp, and with two or three bits
it then stops offering before the arbiter is ever under sustained traffic.
At those widths the model passes with the keep-priority rule removed, and at
four bits it does not.

The throughput run fixes every input at full rate and lets the agent
acknowledge each invalidation at any edge up to ``AGENT_QUEUE_DEPTH`` edges
after its link transfer. The model uses a queue depth of 2 and a table of
2 + ``TABLE_SLACK`` = 6 entries, and it checks that ``ring_in_ready``
never falls. An entry is written at the edge after its stop register load,
its acknowledge can be sampled up to depth edges after the link transfer one
edge later, and it retires at the edge after that. The space rule then needs
four entries beyond the depth. The same run with a table of 5 must fail.

Results
-------

Every run below is part of ``make model``. A run marked *fails* passes when
the verifier reports exactly the assertion named.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time (s)
     - Outcome
   * - ``ivh_messages``
     - as committed
     - 18,092,240
     - 189,539,128
     - 199
     - no error
   * - ``ivh_messages_stale_reset``
     - one stop, agents keep acknowledges across ``rst_n``
     - 91,180
     - 372,901
     - 0
     - fails: completion while an agent holds an earlier invalidation
   * - ``ivh_messages_stale_disable``
     - one stop, enable set again while the agent still owes
     - 444,099
     - 1,998,243
     - 2
     - fails: completion while an agent holds an earlier invalidation
   * - ``ivh_messages_stale_power``
     - one stop, agents keep acknowledges across OFF
     - 143,182
     - 629,229
     - 1
     - fails: completion while an agent holds an earlier invalidation
   * - ``ivh_stop``
     - as committed
     - 198,222
     - 9,514,656
     - 30
     - no error
   * - ``ivh_stop_throughput``
     - full rate, queue depth 2, table 6
     - 2,015
     - 5,532
     - 0
     - no error
   * - ``ivh_stop_throughput_short``
     - full rate, queue depth 2, table 5
     - 87
     - 100
     - 0
     - fails: back-pressure at full rate

The whole of ``make model`` took 4 min 54 s on a shared machine, most of
it in the message model. We also ran these edits by hand, outside ``make model``, to see each check
fail once:

.. list-table::
   :header-rows: 1

   * - Model and edit
     - Result
   * - Messages, park compare by magnitude instead of the sign of the difference
     - completion while a stop holds an earlier invalidation, 18 steps,
       numbers 3 and 0 outstanding and the token stamped 0
   * - Stop, keep-priority rule removed
     - releasable token kept out too long
   * - Stop, parked token held back by the table space rule
     - releasable token kept out too long, with the agent not acknowledging
       later invalidations
   * - Stop, queue depth 3 with a table of 6 (slack 3) and of 7 (slack 4)
     - back-pressure at full rate with 6, no error with 7
   * - Messages, agents never acknowledge once calm
     - deadlock, 11 steps
   * - Messages, a parked token released only by a non-empty table
     - deadlock, 16 steps (an empty table must release the token)
   * - Stop, two-bit and three-bit numbers
     - no error (63,040 and 127,506 states), and no error either with the
       keep-priority rule removed
   * - Messages, live window of three numbers
     - no error within five minutes, not finished

Findings
--------

Each counterexample below is written as a directed test in ``tests/cases``.

- *Stale acknowledge after a reset, a disable or a power-off*
  (``model_stale_ack_after_reset``, ``model_stale_ack_after_disable``,
  ``model_stale_ack_after_rail_loss``). An acknowledge is judged by its
  number only. An agent that still owes invalidation N from before one of
  these events, and answers it after the stop has delivered a new
  invalidation also numbered N, retires the new one. The token then passes
  and the sync completes while the agent holds the line. After ``rst_n``
  the numbers meet at once, since numbering restarts at 0. After a disable
  or a power-off they meet when the numbers wrap. The interface names the
  rule for ``rst_n`` only, so we added the other two (see below).
- *Token at the wrap* (``model_token_at_wrap``). A magnitude compare lets a
  token stamped 0 pass invalidations 3 and 0 outstanding at a stop. The sign
  of the difference, as specified, holds.
- *Parked token and a full table* (``model_parked_token_full_table``). If a
  parked token needs table room to re-enter, it waits for the acknowledges
  of later invalidations, and the re-entry bound fails with an agent that
  stops acknowledging them. The parked token must re-enter without table
  room, since it is never written to the table.
- *Keep priority* (``model_token_keep_priority``). Without the rule a
  downstream that accepts only while the skid is full and the window belongs
  to another stop keeps a releasable token out for as long as the pattern
  lasts.
- *Table slack* (``model_table_slack``). ``TABLE_SLACK`` = 4 is the least
  that keeps ``ring_in_ready`` high at full rate with acknowledges at the
  queue depth. This held for queue depths 2 and 3.

Decisions for the specification
-------------------------------

These are the choices we made where the interface is silent. Each should go
into the interface.

- After the power state leaves ON, an agent drops every invalidation it
  holds and every acknowledge it owes, and it sends no acknowledge for them
  later. This is the ``rst_n`` rule applied to a rail loss and to a drain.
- Once an agent has read its enable clear, it sends no acknowledge for
  anything delivered before. Firmware sets the enable again only after
  that.
- A parked token re-enters through the arbiter whatever the table holds.
  Flits on the through path, tokens included, wait for table room.
- The keep-priority rule starts in the first cycle of the stop's window in
  which the token is releasable, also when that is not the first cycle of
  the window.
- The re-entry bound counts cycles in which the downstream stop is ready.
  A releasable token re-enters at the latest at the first such cycle once
  its window has started, so at most 7 x 16 = 112 such cycles pass. In
  plain cycles there is no bound while a downstream stop is held up by its
  own agent, because nothing on the ring moves then.
- "Outstanding" in the sequence order rule means the span from the oldest
  number or stamp still in use (queued syncs and the token in flight
  included) to the newest number. Invalidations that pass a parked token
  and retire still widen that span. In the design it is bounded by the
  tables, the ring registers and the re-entry bound, a few hundred numbers.
- A sync accepted in OFF completes at once only after every older sync,
  which holds because entry to OFF completes them all.

Two points came up while writing the model and are not checked by it,
because the model has no agent caches:

- The home node acknowledges locally as soon as the state is OFF, while an
  agent may read ``POWER_STATUS`` some cycles later. Firmware should clear
  every agent's enable, or know the agents are down, before it sets
  ``ISOLATE``.
- ``rst_n`` sets ``AGENT_ENABLE`` to 0xFF and the ring powers up on its
  own, so a stop whose agent is down holds every token until firmware clears
  that enable again. ``ACK_TIMEOUT`` flags it.

What the models leave out
-------------------------

The message model leaves out:

- cycle timing, the ingress skid, the completion queue and its
  back-pressure, and the 11-cycle return path;
- the register port, ``cfg_rst_n``, ``ACK_TIMEOUT`` and reserved opcodes;
- six of the eight stops, and payload bits beyond the line address;
- more than one invalidation passing a queued sync or a parked token, which
  the two-bit window forbids;
- the synchronizer delay on ``ring_power_good`` and the 8-cycle margin
  before the rail leaves its range, since rail loss is one step;
- WAKING as 10 cycles (it is one step), and the L3 crossing bus.

The stop model leaves out:

- the agent enable, ``tile_reset`` in mid-traffic, the timeout, scan and
  the registered error pulses;
- the home node and the other stops, which appear only as the upstream and
  downstream environment;
- full-size windows (2 cycles instead of 16, 2 stops instead of 8), a table
  of 3 entries instead of ``TABLE_DEPTH``, and in the throughput run a queue
  depth of 2 or 3 instead of 16;
- a second token, since the upstream offers a token only while none is in
  the stop;
- the exact select registers. The model computes the select from the
  cycle's state, which is the value the registered selects must hold.
