Dazhou-TDR plan
===============

Dazhou-TDR is the ring that carries operands from the global buffer to the
twelve processing-element groups of one accelerator cluster and brings their
partial sums back, reduced, to the global buffer. A controller at the west end
splits each 256-bit operand flit into a clockwise and a counterclockwise half
and injects both in the same cycle. Twelve ring stops copy the halves they are
named in to their group, add the group's partial sums into four FP32
accumulator banks, and add those entries into return flits that pass in ring
order. The controller drains each fully reduced flit back to the global buffer.
The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C)
with 5% on-chip variation. What a user sees at the ports is specified in the
Dazhou-TDR interface document. This plan explains how the block is built and
why its sizes and margins are what they are.

Levels
------

============ ============================================== ===================
Level        Contents                                       Planned cells
============ ============================================== ===================
``tdr_tile`` one ring stop, hardened once, placed 12 times  25,000
``tdr_top``  the controller ``u_ctrl``, the reset tree      16,000 of its own
             and the twelve tile instances
============ ============================================== ===================

The tile is hardened as a block with its own abstract and timing views, and
the top places it twelve times as a macro. Both levels are signed off at full
size.

Data flow
---------

Stops are numbered in return-ring order. Stop 0 is the west tile of the north
row, stops 0 to 5 run east along the north row, stop 6 is the east tile of the
south row, and stops 6 to 11 run west. The clockwise (CW) ring runs from the
controller through stops 0 to 11 and back to the controller, and the
counterclockwise (CCW) ring runs the other way. The return ring and the status
chain follow the CW order.

A round of one slot works like this. The global buffer sends an opening
descriptor for slot s that names every stop in one of its two masks, followed
by its operand flits. The controller marks slot s open and sends each flit's
halves around the two rings with tags that carry the slot and the slot's round
parity. Each group receives its operands, computes, and injects partial sums
tagged with the slot and the parity, the last one marked. The stop adds every
partial into its entry for slot s, and sets its held bit for the slot when the
last one has been added. The status chain ANDs the held bits of all twelve
stops, one stop a cycle, and when the controller sees slot s held everywhere it
reserves the slot and launches a return flit of -0.0 into stop 0. The flit
picks up each stop's entry in turn, clearing it, and arrives at the controller
as the ordered sum. It waits in the slot's place in the drain buffer, drains to
the global buffer, and the slot is free again.

Ring stop
---------

The tile has four datapaths that meet at the accumulator banks.

================ =============================================== ==============
Path             Stages                                          Latency
================ =============================================== ==============
operand, per     O0 two-entry skid buffer with registered ready, 2 cycles a hop
direction        O1 output register
eject            two-entry eject buffer per direction, shared     2 cycles
                 output register behind a round-robin arbiter
inject and       I0 two-entry skid buffer, I1 entry read and      4 cycles to
accumulate       checks, I2 alignment, I3 significand add and     write back
                 leading-zero count, I4 normalize, round and
                 write back
return           R0 input register, R1 entry read and clear, R2   5 cycles a hop
                 alignment, R3 add, R4 normalize and round into
                 the output register
status           one register for held bits and error             1 cycle a stop
================ =============================================== ==============

The accumulator is ``ACC_DEPTH`` entries of four FP32 lanes, held in
flip-flops, one clock gate per entry. Two ports reach it: the inject pipeline
reads at I1 and writes at I4, and the return stage reads and clears at R1. An
inject waits in I0 while its slot is anywhere in I1 to I4, because the pipeline
has no bypass, so back-to-back partials to one slot run at one every four
cycles while partials to different slots run at one a cycle. The return stage
never waits: a slot is reserved only after every stop has written back its last
partial for the round, so no inject of that round can be in flight when the
return flit reads the entry.

The return hop of five cycles leaves two cycles in hand against the limit of
seven. If normalize and round do not close in one stage at SS, they are split,
which makes the hop six.

Controller
----------

The controller holds the global-buffer skid buffers, the 16-entry descriptor
queue, the injector that splits flits and builds tags, the two operand sinks,
the slot table, the return launcher, the drain buffer, the register file, the
register-port crossing and the reset synchronizers. It keeps one parity bit per
slot and toggles it when the slot's flit has drained. A stop toggles its own
parity when the return flit clears its entry. A slot is reopened only after its
flit has drained, which is after the return flit has passed every stop, so the
controller and all twelve stops agree on the parity of every flit of a round.

The drain buffer has a place per slot, so the return ring never needs
back-pressure: a return flit always has its place waiting for it.

Slot protocol
-------------

The groups' contract is stated in the interface document (The groups'
contract). The protocol rests on two invariants.

1. No stale held bit reaches the controller. The status chain samples a stop's
   held bits one cycle a stop, while the return flit that clears them moves
   five cycles a stop in the same direction. When the return flit clears stop k
   at cycle t, the old held bit has left stop 11 by cycle t + 12 - k, long
   before the flit reaches the controller at t + 5(12 - k), and the slot is
   reserved throughout, so the controller ignores its held bit until the slot
   drains and reopens.
2. A slot is reopened only after its flit has drained, so a round's partials
   never meet the next round's. A partial that arrives late is caught by the
   parity bit and dropped with an error.

Because every opening descriptor names every stop, every group sees every round
begin, and so every stop eventually sets its held bit. Descriptors that would
break this (a stop left out, a slot that does not exist, a count of zero) are
dropped at the head of the queue with an error, so the queue never waits for a
round that cannot finish.

Two Murphi models check the protocol (``make model``): the slot messages with
two stops and two slots, and the tile's accumulate and return pipeline cycle by
cycle. They check ownership, data, order and deadlock.

Round time
~~~~~~~~~~

A slot turns round in about 93 cycles from the last flit of its round leaving
the controller to the slot being free again. The workload's trace of slot 12
gave 15 cycles to the groups' last partial, 13 through the inject pipeline and
status chain, 1 to launch, 60 on the return ring (12 x 5), 3 to drain and 1 to
reopen. With ``ACC_DEPTH`` = 14 slots taken in turn, rounds of n flits sustain
``min(1, 14 n / (n + 93))`` 256-bit flits a cycle, which reaches one a cycle,
two ring flits, from n = 8. The workload uses rounds of at least 16.

The formula assumes the slots are taken in turn. An opening descriptor whose
slot is still in use waits at the head of the queue and stops every flit behind
it. The first sustained workload drew the slots in a fresh random order for
every block of 14 rounds, so a slot sometimes came back two rounds later, and
467 cycles of waiting held the rate at 1873 ring flits per 1000 cycles. With the
slots in turn the same rounds gave 2000.

Group buffer depth
~~~~~~~~~~~~~~~~~~

A group that waits for one particular half, both halves of a 256-bit flit or
the next half in its program, must hold every half that can arrive ahead of it.
Flits of one ring arrive in the order sent, so the halves ahead of the awaited
one all come on the opposite ring from later flits. The halves of a flit leave
the controller in the same cycle, and a later flit whose half on the awaited
half's ring passes the group's stop keeps a place behind the awaited half until
that half has reached the stop. Four rules bound the rest:

- An empty half goes as a placeholder (mask 0), which the stops pass on to the
  ring's end and copy nowhere.
- A half that does not leave its ring before any stop that its other half names
  holds its place as it is: the clockwise half must reach the highest
  counterclockwise stop, and the counterclockwise half the lowest clockwise one.
- A flit that names a stop on one ring while its half on the other ring leaves
  before that stop is exposed there. The injector keeps, for each ring, the
  stops that its halves have named since the last fence. A flit exposed at one
  of them waits while the injector sends a fence, a placeholder with slot 15 on
  both rings, one at a time. Every half sent before the fence has reached all
  its stops once both ring ends have taken it.
- Until the fence is back, a flit that names a fenced stop on the other ring
  goes while one of the two bounds below keeps the halves ahead of an awaited
  half there within 38, and otherwise follows a pad (a placeholder on both
  rings), which takes the place that the flit's own half does not.

The storage of the awaited half's ring between the controller and a group's
eject register is the controller's output register (1 flit), three flits in
each stop passed (O0 and O1), and the group's own stop's O0 (2) and eject
buffer (2), or 5 + 3k flits for a stop with k stops before it on that ring.
That is 38 flits for the last stop (k = 11). The injector keeps two bounds for
each stop and ring:

- Ahead. The halves ahead of an awaited half were all sent to its stop with it
  or after it, so from the first half for the stop on the awaited ring in the
  fenced interval on. Where the other ring named the stop at or after that half before
  the fence, the injector takes this bound as spent. Elsewhere it counts every
  half sent to the stop from the fence on, up to 38.
- Deficit. Later flits that are not exposed at the stop, and pads, hold places
  behind the awaited half, so they take at most the storage above. The exposed
  flits since the fence less the pads are counted per stop and get the rest of
  the 38 as a budget, 33 - 3k flits, which at stop s is 3 x s when the awaited
  half is counterclockwise and 33 - 3 x s when it is clockwise.

Every flit that the injector sends behind the fence leaves at least one of the
two within 38, and neither grows without a send. So at most 38 halves can
arrive ahead of the awaited one at any stop, whatever the masks and whichever
half the group waits for. The contract asks for 40. The injector must hold back
flits that are not exposed as well, once both bounds are spent. After exposed
flits have gone on the ahead bound past their budget, later flits could
otherwise fill the storage on top of them.

A workload that keeps the split of stops between the rings fixed has no exposed
stop that the other ring named, and never sends a fence or a pad. A stop that
moves onto the ring that reaches it sooner is exposed in the new split, as is
stop 5 or 6 when it moves to the other side of the split, so the first flit of
the new split sends a fence and waits one cycle. The other ring had not named
the moved stop, so the ahead bound lets the flits of the new split go at full
rate until the fence is back, which takes a round trip of the rings (at least
24 cycles, two a stop). The move then costs only the shared eject register's
half rate, and the fence's slot at stops 5 and 6 (interface, Group ports). In
``make stop-moves`` pads go only where a stop that both rings named goes back
to one of them, and no unit goes more than 5 cycles without a send.

Clocks, resets and modes
------------------------

============= =========== ============= =========================================
Clock         Port        func          shift
============= =========== ============= =========================================
``clk``       ``clk``     1.0 ns        10 ns
``reg_clk``   ``reg_clk`` 4.0 ns,       10 ns
                          asynchronous
============= =========== ============= =========================================

The modes are ``func`` and ``shift`` (scan shift at 100 MHz, ``scan_en`` held
at 1). Every flip-flop is a scan flip-flop with a synchronous reset, since no
ASAP7 scan cell has an asynchronous one. ``rst_n`` is synchronized in the
controller by two flip-flops and reaches the twelve tiles through a register
tree of fixed depth, and the controller's own logic takes its reset at the same
depth, so the whole ring leaves reset in one cycle. ``reg_rst_n`` is
synchronized in the register domain.

The register port crosses between the two clocks by a four-phase handshake.
``cfg_req`` and its fields are registered together on ``reg_clk``, and only the
request register is synchronized into the core. The core samples the held
fields, performs the access, holds the read data and raises an acknowledge that
is synchronized back. The register side loads the read data into a ``reg_clk``
register before it raises ``cfg_ack``, so every crossing is flip-flop to
flip-flop and every ``cfg_*`` pin is timed on ``reg_clk`` alone. Each crossing
is bounded by ``set_max_delay -ignore_clock_latency`` of one core period. The
field and read-data holding registers have no reset, and ``cfg_ack`` is held
low while a synchronized copy of the core reset is asserted, so a reset of
either side alone neither tears a field nor acknowledges an access that did not
happen.

Clock gates are the kit's ICG cell behind the wrapper ``tdr_clock_gate``, with
the test enable on ``scan_en``. Every gate's enable includes the reset, so the
registers behind it see the synchronous reset. Synchronizers and reset
synchronizers are the wrappers ``tdr_sync`` and ``tdr_reset_sync``. Scan chains
never mix clock domains, and no chain ends on a synchronizer's first stage.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the level's registers, so
the clock tree's insertion delay cancels, and what is left is each port
register's skew about that mean (at most 30 ps). The controller's flip-flops
are balanced to the tiles' flip-flops, so both levels share one reference.

At the top, a global-buffer input has 1000 - 650 - 30 = 320 ps, less setup and
derate, from port to flip-flop, so every such port goes straight into a
flip-flop at the west edge. Group ports have 1000 - 400 - 30 = 570 ps, which
the tile and the top share.

=================== ============ =====================================================
Tile ports          Budget       Reason
=================== ============ =====================================================
``grp_*``           450 ps       the top's port buffer, wire and skew take at most 50 ps
                    in and out   of the top's 400 ps
ring, return,       700 ps       270 ps inside each tile leaves 430 ps for the longest
status, ``rst_n``   in and out   link, the turn at the east end of about 140 um
=================== ============ =====================================================

Flat timing across both levels, with every tile's netlist and parasitics, is
the final word on the links.

Floorplan
---------

The block is about 1.8 times as wide as tall. It holds two rows of six tiles,
with the controller in a column at the west end, where the global-buffer and
register ports sit.

The first estimate was about 5,000 scan flip-flops (1,800 um2) and 20,000 other
cells, about 3,900 um2 of cells in a tile, or 6,500 um2 at 60% utilization,
which gives a tile of about 57 x 114 um. The outline was rederived from the
first synthesis as 56.43 x 110.70 um, and then reshaped to 59.238 x 105.30 um
so that the block comes out 1.8 times as wide as tall (see Sizes).

============================== ==============================================
Item                           Size
============================== ==============================================
tile                           59.238 x 105.30 um, R0 in the north row,
                               R180 in the south row
channel between tiles in a row 5 um
channel between the rows       12 um (clock trunk, reset tree, scan)
east channel                   12 um (the ring turn and its repeaters)
controller column, west        about 30 um, full height
north and south port strips    about 6 um, for the top's port buffers
block                          422.39 x 234.36 um
============================== ==============================================

Each tile is about 1.8 times as tall as wide. Its ring ports sit on the east and
west edges in the inner half, each signal at the same height as its partner on
the other edge, so links between tiles of one row cross the 5 um channels
straight. ``grp_*`` ports sit on the north (outer) edge, and ``clk``,
``rst_n`` and scan on the south (inner) edge. R180 puts every south-row tile's
group ports on the south edge and its CW input on the east, so both rows use
one tile design. Inside the tile the operand datapaths run along the inner
band, the four lanes (bank, accumulate adder and return adder) lie in bands
across the middle, and the eject and inject registers sit along the outer edge.

The global-buffer ports sit in the middle of the west edge, opposite the
controller's injection and drain logic, which face stops 0 and 11.

Sizes
-----

The first synthesis (tile synthesis and first placement record) gave the tile
20,317 cells at ``ACC_DEPTH`` 12, about a fifth under its planned 25,000, so
the depth was raised to 14, the largest allowed, which gives 21,264 cells, 5,377
of them flip-flops, and 3,139.8 um2 of cells. Each entry adds an FP32 word in
each lane, a clock gate, a held bit and a parity bit, about 470 cells. Half the
tile's area is flip-flops, where the first estimate had about a third.

The swap to scan flip-flops adds 0.0729 um2 to each flip-flop, so the placed
netlist starts at about 3,532 um2. At 60% utilization that needs 5,886 um2 of
core. The first outline made the core twice as tall as wide, 54.27 x 108.54 um
inside a tile of 56.43 x 110.70 um with a margin of four rows for the pins.
With the channels below, that tile gave a block of 405.54 x 245.16 um, only
1.65 times as wide as tall.

The block's shape follows from the tile's, since the channels, the controller
column and the port strips are fixed. The block is six tiles wide plus 67 um
(30 um controller, five 5 um channels and the 12 um east channel), and two
tiles tall plus 24 um (the 12 um centre channel and two 6 um strips). A tile
of the same area at about 1.78 : 1 gives a block of about 1.8 : 1, so the
core is now 1057 sites by 382 rows, 57.078 x 103.14 um (5,886.9 um2, 60.0%),
and the tile 59.238 x 105.30 um (6,237.8 um2, 1.78 : 1). The block becomes
422.39 x 234.36 um (98,991 um2, 1.80 : 1). The floorplan checks of both levels
hold the tile to 1.75 : 1 or more and the block to 1.75 to 1.85 : 1.

The wider, lower tile moves little inside it. The ring, return and status pins
fill the inner half of each side edge, which is now 52.65 um instead of
55.35 um, so their 448 pairs sit 0.111 um apart instead of 0.117 um, still more
than two M4 tracks of 0.048 um. The 276 group pins on the outer edge spread
over 55.2 um, 0.200 um apart instead of 0.190 um. The operand band along the
inner edge and the four lane bands across the middle are each about 5% wider
and lower, so the lanes' adders sit slightly closer to the side pins.

The controller synthesized to 8,657 cells of the top's own at ``ACC_DEPTH`` 12
(3,883 flip-flops) and 9,151 at 14, about half of the 16,000 estimated. Its payload registers
(descriptor fields, flit halves and drain places) have no reset, since their
valid bits qualify them, which saves about 3,000 cells.

Power
-----

Tiles route signals on M2 to M6 with M1/M2 rails, M5/M6 straps and power pins
on M6. The top routes signals up to M7 and carries power on an M8/M9 mesh fed
from bump pads on M9, with stacks down to the tile pins and to M5/M6 straps
over the controller, the channels and the port strips. The static drop of 3%
per rail is shared out as 1% in the tile and 2% at the top, since the drops of
the two levels add.

Sign-off feeds the top's grid at its bumps, and that list is generated by
``make top-bumps`` rather than typed. It derives the die from the tile's
outline and the top's channels as the floorplan does, centres rows of 16 um
pads 50 um apart on it with VDD and VSS alternating every 25 um, and gives each
pad a feed point at its middle and both ends on every M9 strap of its net whose
centre line it covers, taking the straps from the grid script. For the tile of
59.238 x 105.30 um it gives a die of 422.388 x 234.36 um with 85 bumps (45 VDD
and 40 VSS in five rows of 17), and CI fails whenever the committed list
differs from a fresh one.

Clock tree
----------

The top clock enters at the middle of the west edge and runs along the centre
channel to a balanced tree that reaches the twelve tile clock pins within 10 ps
of each other. The controller's flip-flops are balanced to the tile pins plus
the tiles' own insertion delay, as the tile's timing views give it.

Leakage recovery
----------------

Once timing closes, each level is brought to the Vt mix (at most 35% SLVT and
at least 30% RVT cells) by an ECO on the closed database that swaps cells to a
higher threshold by slack and resizes where a swap alone does not hold timing,
with setup and hold still met at both corners. This follows the joint threshold
allocation and sizing of "Design Optimizations of a High Performance
Microprocessor Using Combinations of Dual-VT Allocation and Transistor Sizing"
(Tschanz et al.), sections II and III, which upsizes some low-threshold cells to
create slack and then converts them. Standard-cell leakage at TT is recorded
before and after.

Spare cells
-----------

From release 1.2 the 1.0 GHz grade carries spare cells at both levels, so that
a late change can be made in metal alone. They are placed after global
placement by ``flow/spares/``, which only the 1.0 GHz grade reads, so the
1.2 GHz grade builds as before.

The kit has no 2:1 mux, so a mux is an AO22, or an AOI22 with an inverter. Every
spare is RVT at the smallest drive outside the dont-use list, since the kit's
lowest-leakage flavour is not in the flow and the Vt mix counts only RVT, LVT
and SLVT. Gates take their inputs from tie cells of their own cluster (up to 16
inputs a tie), leave their outputs open and are dont_touch, so repair, hold
fixing and leakage recovery leave them as placed. Flip-flops are SDFHx1 scan
flip-flops on the free-running clock of their region, with the scan enable of a
nearby flip-flop, and are stitched into the chains of their own clock domain
like every other flip-flop. They are not dont_touch, because the tree builder
must drive them. An ECO then rewires only their data inputs, and the new
registers stay on scan.

============== ======================================================== =========
Cluster        Contents                                                 Area
============== ======================================================== =========
full           2 INVx1, BUFx2, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2,      2.4 um2
               AOI21x1, OAI21x1, AO22x1, AOI22x1, XOR2x1, XNOR2x1,
               2 SDFHx1, 3 TIELOx1
large          8 INVx1, 2 BUFx2, 12 NAND2x1, 12 NOR2x1, 24 AND2x2,      11 to
               24 OR2x2, 4 AOI21x1, 4 OAI21x1, 6 AO22x1, 2 AOI22x1,     12 um2
               2 XOR2x1, 2 XNOR2x1, 3 SDFHx1 on each clock served,
               14 TIELOx1
small          INVx1, BUFx2, NAND2x1, NOR2x1, AO22x1, SDFHx1,           0.8 um2
               TIELOx1
============== ======================================================== =========

Each register of the tile should have a full cluster within about 20 um. A
point of a square lies at most half its diagonal from the centre, so the core
is cut into cells at most 20 x 1.414 = 28.3 um on a side, each with a cluster
at its centre: 3 columns across 57.1 um and 4 rows up 103.1 um, 12 clusters of
20 cells, 240 cells and 28.9 um2. The floorplan check holds the tile's placed
utilization to 55 to 65%, and release 1.0 placed at 63.4%, so the spares cost
0.5 of the 1.6 points left.

At the top, the large clusters carry a register-file change of about 40
two-input gates and three flip-flops: one at the middle of the register port's
and register file's registers, with flip-flops on both ``reg_clk`` and
``clk``, and one at the middle of the drain buffer's registers on ``clk``.
Synthesis in the spare types builds a wide AND, OR or compare as a tree of
two-input gates of one kind, chosen by the polarity in which the base already
carries the inputs. The four lanes' exponent check of ``ERROR`` bit 7 alone
takes 24 such gates (16 OR2 and 8 NOR2, or 24 AND2), so a large cluster holds
24 AND2 and 24 OR2 and half as many NAND2 and NOR2. Full clusters cover the
controller column on the tile's 20 um rule (one column of nine), and a small
cluster stands by each of the 14 registers of the reset tree. That is 25
clusters, 519 cells and 57.0 um2 on the controller column's 6,024 um2 of rows,
which its cells fill to 34%.

1.2 GHz grade
-------------

The 1.2 GHz grade is the same block for a chip that runs its core clock at
833 ps: the same RTL cycle for cycle, ports, outline, pin plan, bump list, power
grid and tile places, and the same hops (2 and 5 cycles). The global buffer and
the groups run on the faster clock too, so their budgets keep their share of the
cycle, 65% and 40%, and the minimum budgets stay at 0.

=============================== ============== ==============
Item                            1.0 GHz grade  1.2 GHz grade
=============================== ============== ==============
``clk``, functional             1000 ps        833 ps
``gb_*`` in and out             650 ps         542 ps
``grp_*`` in and out            400 ps         334 ps
register-port crossings         1000 ps        833 ps
tile ``grp_*``                  450 ps         384 ps
tile ring, return, status       700 ps         480 ps
core scan ports at the top,     500 ps         250 ps
functional mode
=============================== ============== ==============

The tile's group budget is the top's 334 ps plus the top's own 50 ps of port
buffer, wire and skew, which do not scale with the period. Its ring budget
comes from the longest link measured on the released top, 116 ps at SS: at
480 ps each tile keeps 323 ps inside and a link gets 157 ps. The top's core
scan chains run from the west edge to the farthest stop, about 260 ps of wire at
SS, which half of the period no longer covers.

At the top, a global-buffer input has 833 - 542 - 30 ps, less setup and about
55 ps of derate on the two clock paths, for its cells and wire at SS, and must
keep about 54 ps of them at FF and more at SS against hold. The grade's drain
buffer therefore loads its port registers through clock gates that
``gb_drain_ready`` opens, so that the port drives nine enables instead of 137,
and forms the queue count ahead of the ready. Its outputs equal the 1.0 GHz
grade's in every cycle. The grade's files are ``rtl/1g2/``,
``constraints/tdr_*_1g2.*.sdc``, ``flow/tdr_top_1g2/`` and the sign-off
configurations ``signoff/tdr_*_1g2*.toml``; ``GRADE=1g2`` selects them.
