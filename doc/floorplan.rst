Bombarral-IVH floorplan
=======================

Bombarral-IVH is laid out as eight hardened tiles in two rows of four, with
the always-on spine between the rows, an always-on strip along the north and
the south edge, and a column at each end. The tiles are on VDD_RING and
everything else is on VDD. This note derives the sizes from the synthesized
netlists and the port counts. The scripts take every figure below from
``flow/floorplan.toml`` or compute it from the netlist, so a new netlist
moves the outlines without an edit.

The figures quoted are those of the current build: a tile netlist of 1829.0
um2 after scan swap and a top netlist of about 6,000 cells. They will move
with the RTL.

Tile
----

Outline
~~~~~~~

The core of ``ivh_tile`` is sized from the cell area of the synthesized
netlist after the scan swap, at 58% utilization and an aspect of 3:2 with
the long side on the agent (north) edge:

* core area = cell area / 0.58
* core height = sqrt(core area / 1.5), rounded to a whole number of rows
  (0.27 um)
* core width = core area / core height, rounded to whole sites (0.054 um)

The die adds a margin of 0.54 um on every side for the pins. The floorplan
stage stores the cell area it sized from in the database, because repair
changes the cell area afterwards, and the floorplan check holds the core to
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area after scan swap
     - 1829.0 um2
   * - Core
     - 68.688 um x 45.900 um (170 rows)
   * - Die
     - 69.768 um x 46.980 um
   * - Utilization, aspect
     - 58.01%, 1.496
   * - Placed utilization (cells, taps, port and repair buffers)
     - 59.5%

Pins
~~~~

Every pin is placed by ``flow/pins_tile.py`` from the data flow. Pins on the
north and south edges are on M5, pins on the west and east edges on M4, all
on their layer's tracks, so that the tile's pins land on the top's tracks in
both orientations.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - North
     - ``agent_inv_*``, ``agent_ack_*``
     - 123
     - spread over the width, clear of the M5 straps
   * - West
     - ``ring_in_*``, ``ring_in_ready``
     - 98
     - from 1.08 um above the core's south edge, every third M4 track (0.144 um)
   * - East
     - ``ring_out_*``, ``ring_out_ready``
     - 98
     - at the same heights as the west edge, bit for bit
   * - South
     - ``clk``, ``tile_reset``, ``stop_id``, ``agent_enable``, ``test_mode``,
       ``scan_*``, ``ack_error``, ``ack_timeout``
     - 14
     - ``clk`` at the middle, the rest 1.152 um apart on either side

Because ``ring_out`` of one tile and ``ring_in`` of the next stand at the same
heights, every hop in a row is a set of straight M4 wires across the channel.
In the south row, turned R180, the same holds with the pins near the spine.

Clock tree
~~~~~~~~~~

The tile's clock network is built by ``flow/clock_tile.tcl``. The ``clk``
pin feeds one root buffer (``BUFx24_ASAP7_75t_SL``) at the centroid of its
sinks. The root drives the 32 clock gates and one buffer for the 202
flip-flops on the free-running clock, which stands in for a gate's delay.
Each gate (``ICGx5_ASAP7_75t_SL``) drives its own leaf buffers
(``BUFx12f_ASAP7_75t_SL``, 24 flip-flops each at most), and every leaf stands
at the centroid of its flip-flops. The gate is moved to the centroid of its
leaves, so no gate needs a tree of its own and no dummy load is added. The
leaves are formed by cutting a gate's flip-flops along the longer side of
their bounding box until each group has 24 or fewer.

The flip-flops of one agent-table entry are not next to each other. The
placer lays the table out by bit, because the read multiplexer and the
write data run across the entries, so an entry's 96 flip-flops span the
whole tile. Their four leaves therefore lie in four parts of the tile, and
the gate at their centroid lands near the middle. All 28 entry gates stand
within about 17 um of each other there, close to the root.

The root's net carries a non-default rule of 0.16 um on M6 and 0.072 um
spacing on M4 to M6, and the pin's net the minimum width at that spacing. A
0.12 um width on M4 and M5 left 13 spacing markers beside the crowded gates
in run rel3, which the router had not reported, so those layers keep the
minimum width. The tile's clock nets are routed on M4 to M6, since 3,212 clock pins
on M5 and M6 alone would need a via stack each.

Power grid
~~~~~~~~~~

The tile has M1 and M2 rails, M5 straps at a 2.7 um pitch and M6 straps at a
5.4 um pitch, and its VDD and VSS pins are the M6 straps. M6 is the highest
layer the tile owns, so the top joins it from M7. With the stock 5.4 um pitch
on M5 the tile's own drop came out at 1.3% in our estimate (below), twice its
share, so M5 has half that pitch.

Top
---

Rows
~~~~

From south to north, in um:

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Reason
   * - Die margin
     - 0.54
     - pins
   * - South strip
     - 4.32 (16 rows)
     - clamps and port buffers of stops 4 to 7, and an M8 pair
   * - Halo
     - 1.08
     - no row within 1.08 um of a tile
   * - South tile row
     - 46.98
     - tiles 7, 6, 5, 4 from the west, R180
   * - Halo
     - 1.08
     -
   * - Spine
     - 16.20 (60 rows)
     - L3 pins, home node, L3 stages, clamps
   * - Halo
     - 1.08
     -
   * - North tile row
     - 46.98
     - tiles 0, 1, 2, 3 from the west, R0
   * - Halo
     - 1.08
     -
   * - North strip
     - 4.32 (16 rows)
     - clamps and port buffers of stops 0 to 3
   * - Die margin
     - 0.54
     -

From west to east the die holds the 27.0 um home region, a 1.08 um halo,
the four tiles with 5.4 um channels, a halo and a 10.8 um east column. Tile
origins are moved by at most 0.048 um so that the tiles' pins fall on the
top's M4 and M5 tracks. The die is 336.582 um by 124.200 um (41,803 um2,
against the 43,000 um2 outline of the specification).

Spine height
~~~~~~~~~~~~

The L3 bus enters on the west edge and leaves on the east edge within the
spine's height, 272 pins on each side. We give every pin its own track on
M4 or M6 and leave the track beside it free for the spine's own wiring, so a
pin needs 0.096 um of height on M4 and 0.128 um on M6. With 0.3 um kept
clear at both ends, the spine must be at least

   272 / (1 / 0.096 + 1 / 0.128) + 0.6 = 15.5 um

high. We take 60 rows (16.2 um), which gives 285 sites for the 272 bits. The
bits' heights and layers are listed in Bombarral-IVH L3 crossing bus pin
order.

The home node must fit in the spine as well. The spine's rows cover 5,170
um2. The plan's 14,000 instances at the current mean cell area of the top
(0.13 um2) need about 1,800 um2, and the port buffers about 150 um2, which
leaves the spine well under half full. The current top netlist has 6,222
cells in 781 um2.

The other west ports do not fit in the spine's height. They stand on the
home region's west edge, as given under West end.

Channels and columns
~~~~~~~~~~~~~~~~~~~~

Nets between two tiles carry no top cell, because an always-on buffer there
would be driven by an unpowered output, so the channels hold no rows. A hop
is straight M4 wire from one tile's east pins to the next tile's west pins.
We keep the channels at 5.4 um, the top's M5 strap pitch: wide enough to
reach the pins on both edges without jogs, and narrow enough that each hop
is about a tile width plus 8%. The specification allows 12 um.

The hop from stop 3 to stop 4 runs vertically in the east column, 98 wires
on M5 and M7. On every other M5 track they need 9.4 um, so the east column
is 10.8 um wide.

West end
~~~~~~~~

The first routed top had a 10.8 um west column. The L3 input pins fill the
spine's west edge, so the ingress pins stood in that column just above the
spine and the completion, register, scan and control pins just below it.
The ring pins of stops 0 and 7 stand at the same heights on the tiles' west
edges (every third M4 track from 1.6 um to 15.6 um off the spine side).
Above the spine, 130 ingress wires and the 98 wires of the hop into stop 0
therefore took 228 of the 291 M4 tracks of one 14 um band and crossed each
other there, beside the port buffers. Detailed routing left 1,625
violations in that band (x 4 to 7 um, y 70 to 83 um), with 51 shorts, 14
DRC rules broken and the worst static drop of VDD and VSS, since cells
there were fed only along the M7 and M9 straps from the spine.

The west end is now a home region on VDD, 27.0 um wide and the full height
of the core, with its own rows, straps and bumps:

* The home node stands in the home region, fenced there with its logic,
  the clamps of stop 0's ready and stop 7's return, and the buffers placed
  inside. East of the
  region the only way along the spine is the 18.36 um gap between tiles 0
  and 7, which the L3 bus alone half fills (see the table below).
* The hops to stop 0 and from stop 7 keep the bands beside the spine to
  themselves. The injection register and the return clamps are pulled to the
  ring pins (37.3 um to 51.3 um for stop 7, 72.9 um to 86.9 um for stop 0), so
  each hop wire runs straight on M4 to its tile pin.
* The ingress pins start 2.16 um above the ring pins of stop 0 (from 89.1 um
  up, 130 pins two M4 tracks apart, to 101.5 um). The hop from stop 7 has
  only four wires, so the other ports stand against the spine's south edge,
  from the clock pin (52.9 um) down: the scan ports first, whose wires run
  east along the spine to every tile, then the test, reset, supply status,
  completion and register ports (154 pins in all, to 38.2 um). Their port
  buffers and registers are placed beside them in the home region. In an
  earlier layout with these pins 20 to 35 um from the spine, the wires from
  ``scan_in[6]`` to ``scan_in[9]`` ran diagonally over the south tile row to
  tiles 3 and 4, their buffers were legalized back into the home region, and
  setup in func missed by 65 ps on 300 um of bare wire.
* The tile rows' M8 bands carry VDD as well as VDD_RING and VSS. The bump
  column over the home region (x = 14.04 um) carries VDD at the spine (y =
  62.1 um) and VSS in the rows over the tiles (y = 14.1 and 110.1 um), so
  that the region has both nets of its own and the tiles' west ends get VSS
  close by.

The track budget at the home region's worst cuts, for global routing
(track counts after the strap keep-outs and the layer adjustments of the
top):

.. list-table::
   :header-rows: 1

   * - Cut
     - Layers across it
     - Tracks
     - Wires
     - Use
   * - spine's north edge, across the home region (27.0 um)
     - M3, M5, M7
     - 600 + 467 + 334 = 1,401
     - 130 ingress, 98 of the hop into stop 0 at most, about 10 clock,
       reset and enable
     - 17%
   * - spine's south edge, across the home region (27.0 um)
     - M3, M5, M7
     - 1,401
     - about 115 of the 154 ports (the scan wires stay at the spine), 4 of
       the hop from stop 7 and its ready
     - 9%
   * - gap between tiles 0 and 7, east of the home region (18.36 um)
     - M4, M6
     - 344 + 225 = 569
     - 272 L3 bits, about 30 clock, reset, test, scan, enable and tile
       control
     - 53%
   * - tile 0's west edge, ring band (14.0 um)
     - M4 (pins)
     - 262
     - 98 hop wires, on M4 only
     - 37%
   * - tile 7's west edge, ring band (14.0 um)
     - M4 (pins)
     - 262
     - 4 hop wires
     - 2%

The gap holds only what must go east, because the home node is fenced west
of it. With the home node in the spine east of the region, the ingress,
completion, register and hop wires would cross the gap as well and fill it.
The straps taken off are the M5 pairs every 5.4 um (0.312 um each), the M7
pairs every 12 um (1.288 um each) and the M6 pairs every 5.4 um; M8 and M9
carry no signals. The layer adjustments are 0.2 on M3 and 0.1 on M4 to M7
(Bombarral-IVH constraints, routing). The ingress and completion wires cross
the ring bands vertically, on M3, M5 and M7, and so never share a track
with a hop wire.

The home region's rows hold about 3,300 um2, against about 1,300 um2 for
every top cell, so its utilization follows from the placer's pull towards
the pins and the spine, not from its size. Hard blockages over parts of the
columns made the global placer diverge in an earlier floorplan (GPL-0305,
GPL-0307), so the rows cover the whole region.

Clock tree
~~~~~~~~~~

The top's clock network is built by ``flow/clock_top.tcl`` from the data
flow, not by the tree builder. Its sinks are the eight tile clock pins,
behind the one tile clock gate, and 1,220 registers of the top, most of them
in the home region at the west end and the two L3 stages at the quarter
points of the spine. The ``clk`` pin stands on the west edge at 52.9 um,
just south of the spine, because the L3 pins fill the spine's own west
edge. The trunk runs east along the spine's centre line (62.1 um):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Position
     - Drives
   * - root
     - ``BUFx24_ASAP7_75t_SL``
     - 2 um east of the ``clk`` pin
     - the home region's taps and the trunk buffer
   * - trunk buffer
     - ``BUFx24_ASAP7_75t_SL``
     - halfway to the tile clock gate (88 um)
     - the taps of L3 stage 1, the tile clock gate and the east buffer
   * - tile clock gate
     - ``ICGx8DC_ASAP7_75t_SL``
     - the middle of the four tile columns (176.4 um)
     - a west and an east tile buffer
   * - west and east tile buffers
     - ``BUFx24_ASAP7_75t_SL``
     - the middle of their two tile columns (101.2 and 251.6 um)
     - the clock pins of the four tiles around them
   * - east buffer
     - ``BUFx24_ASAP7_75t_SL``
     - beside the tile clock gate
     - the taps in the east half (L3 stage 2)
   * - taps
     - ``BUFx12f_ASAP7_75t_L``; ``BUFx4f_ASAP7_75t_L`` for one or two loads
     - centroid of their loads
     - eight leaf buffers or lone registers at most
   * - leaves
     - ``BUFx12f_ASAP7_75t_L`` (15 to 24 registers), ``BUFx8_ASAP7_75t_L``
       (7 to 14), ``BUFx4f_ASAP7_75t_L`` (3 to 6)
     - centroid of their registers
     - 24 registers at most

The tile clock pins stand at the middle of each tile's spine edge, so the
eight pins lie in four columns (63.6, 138.8, 214.0 and 289.2 um), with one
pin 9.2 um north and one 9.2 um south of the centre line. From the gate
every pin is reached through the same cells and the same wire lengths (75.2
um to its tile buffer, then 37.6 um along the spine and 9.2 um across it),
so the eight pins need no balancing among themselves.

The leaves of the top's registers are formed by cutting the registers
along the longer side of their bounding box until each group has 24 or
fewer and its box is at most 50 um wide plus high. A group that is cut for
its size is cut in the middle. A group that is cut for its spread is cut at
the widest gap along its longer side when that gap is at least three times
the mean gap, so that a register far from the rest leaves the group alone,
and in the middle otherwise. In a dev build at commit 4a36970, which
measured the longer side only (at most 60 um), one leaf held 21 L3 stage
registers within 5 um and two registers 52 um west and 52 um south of them;
the southern one had 61.3 ps of clock slew at TT, over the 60 ps limit.

Groups of one or two registers get no leaf buffer, and their clock pins
hang on a tap directly. These are the clamp enables, one beside each tile,
60 to 110 um from the other registers. The leaves and the lone registers
are then split into three zones along the spine (the home region's end, up
to the tile clock gate, and beyond it), and each zone is cut the same way
into taps of eight loads at most and at most 60 um wide plus high. A lone
clamp enable so gets a small tap beside it. A tap hangs on its zone's trunk
net. With a leaf buffer each, on taps 60 to 110 um away, the clamp enables
were clocked 35 to 41 ps after the mean arrival at SS on the placement
estimate, against a port skew limit of 44.4 ps.

Without delay, the top's registers would be clocked more than 100 ps
before the tiles' flip-flops. The tile pins come after the gate and the
tile buffers, and the tiles add their own insertion (about 126 ps at SS in
the tile's Liberty) behind their pins. The balance step
(``flow/clock_balance.tcl``) closes that gap with SLVT delay stages, so
that the stages scale with the trunk and the tile's tree between SS and FF.
Taps on one trunk net first share a ``BUFx4f_ASAP7_75t_SL``, which drives
them, and a chain of delay stages in front of it, while the latest of them
is early. Each tap then gets a chain of its own, until its registers' mean
late arrival is within 10 ps of the tiles' flip-flops.

The delay stages are the kit's hold buffers. A stage takes the largest of
``HB4xp67``, ``HB3xp67``, ``HB2xp67``, ``HB1xp67`` (SLVT, 63, 51, 40 and
29 ps at SS by the Liberty tables at 30 ps input slew and 1.5 fF) and
``BUFx2_ASAP7_75t_SL`` (22 ps) that does not pass the target by more than
8 ps. Per ps of delay, ``HB4xp67_ASAP7_75t_SL`` takes about a thirteenth of
the internal energy of a ``BUFx4f_ASAP7_75t_SL`` stage at TT. In the dev
build at commit 4a36970, 31 ``BUFx4f`` stages in chains took 0.123 mW of
the top's 1.481 mW of clock power. Their delay falls from SS to FF by a
factor of 1.6 to 1.8, as a ``BUFx4f`` stage's does. The flow keeps the
hold buffers from synthesis and repair, so the balance step releases them
only while it places its stages.

The arrivals are estimated on M6 for every net, since the estimate counts
the nets behind the tile clock gate as signal nets and would otherwise
place the tile pins about 20 ps late. After routing, the ECO stage
(``flow/clock_eco.tcl``) compares each tile's flip-flops with the home ring
registers on the extracted parasitics, and puts ``BUFx4f_ASAP7_75t_SL``
stages in front of a tile pin that is more than half a stage early.

The trunk nets between the root and the tile buffers carry a non-default
rule: 0.16 um on M7, the next width after the minimum that its width table
allows, and 0.072 um spacing on M5 to M7, the spacing that such a width
needs. Twice the minimum width is not a legal width on these layers. With
0.12 um on M5 and 0.16 um on M6 as well, sign-off's routing check found six
to ten Metal_Spacing markers on M5 and M6 beside the wide wires (run rel10
and a dev build after commit 247c292), which the router had not reported. The nets to the ``clk`` pin and to the tile pins keep
the default rule, because a wide wire that ends on a minimum-width M5 pin
breaks the rectangles-only rule (three such markers at the tile's clock pin
in a first routing). A rule of spacing alone on those nets stopped the top's
global routing with an edge usage that had wrapped (GRT-0228, run rel5).

The top's clock nets are routed on M4 to M7, as its signal nets are. With
every clock net held to M6 and M7, global routing did not converge (run
rel5, stopped after 84 extra iterations), and with M4 to M7 the same
database routed with no overflow after 11. M7 is a vertical layer in this
kit, so the trunk's east-west runs can only lie on M4 and M6. On M6 a wide
trunk wire takes about five of the spine's 253 tracks. The L3 bus has 117
bits on M6, on every other track between the straps.

The extraction that sign-off uses (OpenRCX with the kit's rules, which hold
one width a layer) reads a wide wire at the minimum width's resistance. In a
trial routing, the tile root's net (98.6 um, 40.6 um of it on M5 at 0.12 um)
extracted to 4.09 kOhm, which is what the minimum width of its layers and
its vias add up to. The wide rule therefore buys no
delay in analysis, only spacing and margin, and the balance step estimates
every net at M6's minimum-width values.

SLVT cells are used for the trunk, the gate, the tile buffers and the delay
stages, as in the tile. At SS and 24 fF the gate takes 54 ps in LVT and
44 ps in SLVT. By the Liberty tables the tile's three stages would take
about 23 ps more in LVT, which puts its insertion over the 140 ps target.
The top's taps and leaves are LVT, as the plan gives clock buffers: they
stand behind the delay stages, so their slower edge costs no insertion at
the tile pins, only delay that the stages would otherwise add, and a
``BUFx12f`` takes about 9% less internal energy in LVT than in SLVT
(Liberty at TT).

Strips
~~~~~~

Each strip holds the AND clamps of its four tiles' agent links, the buffers
between the clamps and the ports, and the port buffers. Per tile that is
about 320 cells, 28 um2 in 300 um2 of strip. The strip's height is set by
its M8 pair (two 0.9 um straps 0.5 um apart) with 1 um of clearance to the
tile rows' M8 bands, which takes 16 rows.

Fences
~~~~~~

``flow/tiles_top.py`` finds the cells by their connections and fences them:

.. list-table::
   :header-rows: 1

   * - Fence
     - Kind
     - Cells
     - Area
   * - ``agent_link_<s>``
     - exclusive
     - clamps and buffers of agent link s, its port buffers and the
       enable of tile s's clamps
     - the strip over or under tile s
   * - ``l3_stage1``
     - inclusive
     - the 272 flops fed from ``l3_in_data``
     - 16.2 um wide across the spine, centred a quarter of the die's width
       from the west edge
   * - ``l3_stage2``
     - inclusive
     - the 272 flops driving ``l3_out_data``
     - as stage 1, three quarters from the west edge
   * - ``home``
     - exclusive
     - every cell of the top but the L3 stages, the agent links, the clamps
       beside the tiles' control pins, the tie cells and the tile clock
       gate, and the tree, port and repair buffers placed inside
     - the home region, the core's full height

Each edge segment of the L3 bus has 888.8 - 445 - 27 = 417 ps and the middle
segment a full cycle less uncertainty, 862 ps. At the quarter points the
edge segments are a quarter of the bus each and the middle segment half of
it, so the three get about the same time for each um of wire.

Power
-----

Storm estimate
~~~~~~~~~~~~~~

The storm is every stop matching at full ring occupancy with the L3 bus
toggling every cycle. Until the testbench's storm run gives its activity, we
estimate it with every net toggling on half the cycles, and the L3 inputs on
every cycle, on the placed designs at TT (0.7 V) with ``report_power``:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Current
   * - One tile
     - 51.6 mW
     - 74 mA on VDD_RING
   * - Eight tiles
     - 413 mW
     - 590 mA on VDD_RING
   * - Top cells
     - 18.9 mW
     - 27 mA on VDD
   * - VSS
     -
     - 617 mA

Half of all nets toggling every cycle is far above what the control logic
does, so these figures are a bound for sizing and not a prediction. All of
them are estimates from placed designs without a clock tree.

IR split
~~~~~~~~

3% at 1.25 times storm power is 2.4% at storm power, since static drop is
linear in current. We give 0.6% to the tile, from its M6 pins to its cells,
and 1.8% to the top, from the bumps to the tiles' pins and the spine's
cells. Each share holds for VDD, VDD_RING and VSS alike.

Top grid
~~~~~~~~

Below M7 the top has the rails, M5 and M6 straps wherever it has rows, and
M7 straps (0.544 um, 12 um pitch) everywhere. Over each tile M7 straps of
VDD_RING and VSS join the tile's M6 pins, with vias 0.078 um apart as the V6
rule needs. The top routes no signal above M7, so M8 and M9 belong to the
grid:

* M8 runs across the die in bands: VDD and VSS over the strips and the
  spine, VDD_RING, VSS, VDD and VSS over the tile rows, so that all four
  tiles of a row share the row's bumps and the home region gets VDD beside
  the tile rows. The straps are 2.0 um, the kit's widest M8, 1.0 um apart as
  the wide-metal rule asks, and 0.9 um in the strips.
* M9 straps are 2.6 um wide at a 12 um pitch: VDD_RING and VSS over each
  tile, VDD and VSS elsewhere. Vias between M8 and M9 are 0.114 um apart.
* One VDD_RING M9 strap in the home region and one in the east column join
  the two tile rows across the spine, so that VDD_RING is one grid on the
  die.
* The strips have no bump of their own. A VDD M9 strap down the middle of
  a channel joins a strip's M8 pair to the spine's, so that a strip is fed
  between the tiles and not only from the columns. Our first estimate, with
  the strips fed only from the columns, showed 4.3% of drop in the middle of
  the north strip. A channel under a spine bump of another net gets no such
  strap, since it would take that bump's M9. The north and south rows' feeds
  in one channel share one centre, because the rows' tiles stand a few nm
  apart and two overlapping straps that far apart left an M9 notch under 40
  nm at the spine's edge.
* M8 and M9 get the extraction rules' resistance (PSM-0021 otherwise).

Bumps
~~~~~

The bumps stand on a 48 um pitch along each row and each column, staggered,
with one row centred on the spine and one column centred on the home
region. The rows above and below stand over the tile rows. A bump over a
tile row carries VDD_RING or VSS, any other VDD or VSS, in turn along its row
from the west. The home region's column carries VDD at the spine and VSS in
the other two rows. Each bump is a set of pins on the M9 straps of
its net under its 16 um pad, so the grid is fed at the bumps and not along
every strap. ``build/ivh_top/reports/bumps.txt`` lists every feed point.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Storm current
     - Per bump
   * - VDD_RING
     - 14
     - 590 mA
     - 42 mA
   * - VSS
     - 17
     - 617 mA
     - 36 mA
   * - VDD
     - 4
     - 27 mA
     - 7 mA

The count is set by the array, not by current: a 48 um array over this die
has 35 sites. Per bump the storm bound stays under 50 mA, the figure we
assume for a bump at this pitch until the package sets it.

Drop estimate
~~~~~~~~~~~~~

We estimated the static drop with OpenROAD's ``analyze_power_grid`` on the
placed designs at the storm bound above, fed at the tile's M6 pins and at the
top's bumps. At the top the tiles' own current is not drawn in this
estimate, so VDD_RING there is not estimated yet.

.. list-table::
   :header-rows: 1

   * - Level and net
     - Share
     - Estimate
     - Worst place
   * - Tile VDD
     - 0.6%
     - 0.52%
     -
   * - Tile VSS
     - 0.6%
     - 0.48%
     -
   * - Top VDD
     - 1.8%
     - 3.1%
     - west column beside the north tile row; 2.6% at the spine's west end,
       2.1% in the strips
   * - Top VSS
     - 1.8%
     - 2.5%
     - strips and the spine's west end

The top misses its share at this bound. The bound has every net toggling on
half the cycles; the storm run's activity will replace it. The cells that the
global placer puts in the columns beside the tile rows are the worst fed.

Measured figures
----------------

From the placed designs (func constraints, ideal clocks, setup at SS, hold
at FF, placement parasitics), the tile of route-2 and the top of route-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Die
     - 69.822 x 46.980 um
     - 336.582 x 124.200 um
   * - Instances (taps included)
     - 9,831
     - 11,117
   * - Utilization of the rows
     - 59.5% (place-2)
     - 11.6%
   * - Setup WNS / TNS at SS
     - +26.3 / 0 ps
     - +12.7 / 0 ps
   * - Hold WNS at FF (before hold repair)
     - -36.0 ps
     - +4.6 ps
   * - Channels
     -
     - 5.394 um (six)
