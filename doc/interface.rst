Dazhou-TDR interface
====================

Dazhou-TDR is seen from outside as one block, ``tdr_top``, with a global-buffer
port on its west edge, one eject and one inject port for each of the twelve
processing-element groups, a register port on its own clock, and scan. This
document gives every port and register, the formats that cross them, what each
reset does, and the outcome wherever two requests can meet on one resource.
The hardened ring stop ``tdr_tile`` is described at the end, for those who test
it alone.

Parameters
----------

============== ======= ==========================================================
Name           Value   Meaning
============== ======= ==========================================================
``STOPS``      12      ring stops, one per group
``ACC_DEPTH``  14      slots, and accumulator entries per lane in each stop
``LANES``      4       FP32 lanes in a 128-bit flit
``DESC_DEPTH`` 16      descriptor queue entries
``SCAN_TOP``   52      scan chains at the top (48 from the tiles, 4 of its own)
============== ======= ==========================================================

``ACC_DEPTH`` may lie between 8 and 14; the value built is the one above, set
from the first synthesis to bring the stop nearest its planned size. Slot
numbers are 4 bits wide, so a slot at or above ``ACC_DEPTH`` (14 and 15) can be
named and is an error wherever it arrives.

Clocks and resets
-----------------

============= ===== ===========================================================
Port          Dir   Description
============= ===== ===========================================================
``clk``       in    core clock, 1.0 GHz
``rst_n``     in    core reset, active low, asynchronous to both clocks
``reg_clk``   in    register clock, 250 MHz, asynchronous to ``clk``
``reg_rst_n`` in    register-port reset, active low, asynchronous
============= ===== ===========================================================

Each reset is synchronized inside the block to its own clock by two flip-flops,
and the control state behind it has a synchronous reset. ``rst_n`` must be held
low for at least 32 ``clk`` cycles, and ``reg_rst_n`` for at least 4 ``reg_clk``
cycles, with both clocks running. The longer core reset lets the register side
see it through its own synchronizer. The core reset reaches the controller and all
twelve stops through a register tree of fixed depth, so the whole ring enters
reset in one cycle, at most 6 ``clk`` cycles after ``rst_n`` falls, and leaves
it in one cycle, at most 6 ``clk`` cycles after ``rst_n`` rises. Every ready
that the block drives rises in that cycle. In this document the core is in reset
between those two cycles.

Global-buffer port
------------------

All global-buffer signals are on ``clk``. Every input is registered in a
two-entry skid buffer, and every ready is driven from a flip-flop.

==================== ===== ======= =============================================
Port                 Dir   Width   Description
==================== ===== ======= =============================================
``gb_op_valid``      in    1       operand flit offered
``gb_op_ready``      out   1       operand flit taken when both are high
``gb_op_data``       in    256     operand flit: bits 127:0 go clockwise, 255:128 counterclockwise
``gb_desc_valid``    in    1       descriptor offered
``gb_desc_ready``    out   1       descriptor taken when both are high
``gb_desc_data``     in    64      descriptor, format below
``gb_drain_valid``   out   1       reduced flit offered
``gb_drain_ready``   in    1       reduced flit taken when both are high
``gb_drain_data``    out   128     four FP32 sums, lane 0 in bits 31:0
``gb_drain_tag``     out   8       slot in bits 3:0, round parity in bit 4, zero above
==================== ===== ======= =============================================

Valid and ready follow the usual rule: a valid, once raised, is held with its
data until the transfer. ``gb_op_ready`` and ``gb_desc_ready`` are low while the
core is in reset, and so is ``gb_drain_valid``.

Descriptor format
~~~~~~~~~~~~~~~~~

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
11:0      ``cw_mask``  bit k names stop k as a receiver of the clockwise half
23:12     ``ccw_mask`` bit k names stop k as a receiver of the counterclockwise half
25:24     ``kind``     operand kind, passed to the groups in tag bits 7:6
29:26     ``slot``     return slot of the round
30        ``open``     this descriptor starts a new round of the slot
31        reserved     write 0; ignored
47:32     ``count``    number of 256-bit operand flits that follow, 1 to 65535
63:48     reserved     write 0; ignored
========= ============ ==========================================================

Descriptors and operand flits are separate streams. The controller takes
descriptors in order into its 16-entry queue, and the descriptor at the head of
the queue owns the next ``count`` flits of ``gb_op``. The global buffer may send
operand flits before or after their descriptor, but must offer each stream
without waiting for the other to be taken.

The head descriptor is checked once it is at the head and ``CTRL.RUN`` is set, in this order, and the
first failed check drops it with all ``count`` of its operand flits and sets the
error bit named:

1. ``count`` is zero (``DESC_COUNT``). Nothing is consumed from ``gb_op``.
2. ``slot`` is at or above ``ACC_DEPTH`` (``DESC_SLOT``).
3. ``open`` is set and ``cw_mask | ccw_mask`` is not ``0xFFF`` (``DESC_MASK``).
4. ``open`` is clear and the slot is not open (``DESC_CLOSED``).

A dropped descriptor changes no slot. A descriptor that passes and has ``open``
set waits at the head until its slot is free and ``CTRL.RUN`` is set, then marks
the slot open. Any other passing descriptor waits only for ``CTRL.RUN``. It then
sends its flits at up to one a cycle.

Each operand flit is split. The low half goes clockwise to stop 0 with
``cw_mask`` as given, and the high half goes counterclockwise to stop 11 with
``ccw_mask`` bit-reversed, so that bit 0 names stop 11. The two halves leave in
the same cycle. A half whose mask is zero goes as a placeholder, with mask 0,
which no stop copies and every stop passes on to the ring's end, so every flit
holds a place on both rings behind the flits sent before it. A flit whose masks
are both zero is consumed and sent nowhere.

A half that leaves its ring early holds no such place. A clockwise half ends at
its highest stop and a counterclockwise half at its lowest, so a clockwise stop
below every counterclockwise one, or a counterclockwise stop above every
clockwise one, is passed by one half after the other has left its ring. Such a
stop is exposed: a group there could be waiting for an earlier half on the ring
that the flit has left, and the flit would bring it a half that takes no place
behind the awaited one.

The controller keeps, for each ring, the stops that its halves have named since
the last fence. A flit exposed at a stop that the other ring's halves have named
waits, and the controller sends a fence, a placeholder with slot 15 on both
rings. Once both ring ends have taken the fence, every half sent before it has
reached its stops. Until then, a flit that names a stop s on one ring, while
the other ring's halves named s before the fence, goes only while at most 38
halves can arrive at s ahead of an awaited half there. The controller bounds
them in two ways for each stop, and the flit goes while either bound allows it:

- If the flit's ring had not named s since the other ring first did before the
  fence, the halves ahead are those sent to s since the fence, and the
  controller counts them up to 38.
- Every flit that is not exposed at s holds a place behind the awaited half, so
  those take at most the ring storage up to s. Exposed flits less pads may then
  take the rest, a budget of 3 x s flits whose counterclockwise half has left
  early and 33 - 3 x s flits whose clockwise half has.

Beyond both bounds a flit goes one cycle after a pad, a placeholder on both
rings, which keeps the place for it, so such flits then go at half rate. One
fence is out at a time, and a flit exposed at a stop named after the fence
waits until it has come back. Flits with the same masks never wait for each
other, and a workload that keeps the split of stops between the rings fixed
never sends a fence or a pad.

Operand tag
~~~~~~~~~~~

The controller builds an 8-bit tag for every ring flit, and the stops pass it to
the groups unchanged on ``grp_eject_tag``.

==== =================================================================
Bit  Meaning
==== =================================================================
3:0  slot
4    round parity of the slot, as held by the controller
5    direction: 0 for clockwise, 1 for counterclockwise
7:6  ``kind`` from the descriptor
==== =================================================================

Group ports
-----------

Each port below is 12 wide in its valid and ready, and 12 times its field width
in data and tag; stop k owns bit k, data bits ``128k+127:128k`` and tag bits
``8k+7:8k``. All are on ``clk``, and every output is driven from a flip-flop.

========================= ===== ============ ====================================
Port                      Dir   Per stop     Description
========================= ===== ============ ====================================
``grp_eject_valid``       out   1            operand flit for the group
``grp_eject_ready``       in    1            group takes it
``grp_eject_data``        out   128          operand half
``grp_eject_tag``         out   8            operand tag, above
``grp_inject_valid``      in    1            partial sum offered
``grp_inject_ready``      out   1            partial sum taken
``grp_inject_data``       in    128          four FP32 partials, lane 0 in bits 31:0
``grp_inject_tag``        in    8            inject tag, below
========================= ===== ============ ====================================

Flits of one direction reach a group in ring order, which is the order in which
the controller sent them. Between the two directions the order is free: when
both eject buffers of a stop hold a flit, a round-robin arbiter alternates
between them, and a group sorts the halves by tag bit 5. The arbiter grants the
direction that was not granted last, and a grant counts as the last one even
when the other direction had nothing to offer.

Inject tag
~~~~~~~~~~

==== ==============================================================
Bit  Meaning
==== ==============================================================
3:0  slot
4    round parity, echoed from the eject tag of the round
6:5  zero
7    last partial of this slot and round
==== ==============================================================

Every partial is added, lane by lane, into the stop's accumulator entry for the
slot. A partial is accepted and dropped, with an error pulse on the status chain
(error bit ``TILE``), when its slot is at or above ``ACC_DEPTH``, when bit 5 or
bit 6 is set, when its parity differs from the stop's parity for the slot, or
when the slot's entry is already held, which means its last partial has been
added and the return flit has not yet passed.

The groups' contract
~~~~~~~~~~~~~~~~~~~~

The ring is free of deadlock, and every sum is right, only while each group
keeps these rules.

1. A group injects for a slot's round only after it has received at least one
   operand flit of that round (the same slot and parity).
2. It sends exactly one partial with the last bit per round, after all other
   partials of that round, and only once it has received every half of the
   round that names its stop. The tags carry no count, so the group knows from
   its own program how many halves to expect. It may send any number of
   partials without the last bit first. A group that sent its last partial on
   one direction's half while the other direction's half was still on its way
   would see that half arrive after the slot had drained and reopened, and take
   it for the next round.
3. ``grp_eject_ready`` depends only on the space in the group's own buffer,
   never on which flit comes next.
4. A group that waits for one particular half before it frees buffer space,
   such as both halves of one 256-bit flit or the next half in its program,
   must buffer at least 40 flits. The controller lets at most 38 halves arrive
   ahead of the awaited one (Descriptor format). It counts them one by one, or
   bounds them by the places that later flits hold behind the awaited half on
   its ring (their own half, a placeholder or a pad), which the ring's storage
   between the controller and the group's eject register limits, and by the
   stop's budget of exposed flits, which makes up the rest at stops nearer the
   controller. With a smaller buffer the first ring's halves can fill it while
   the awaited half is held behind them.
5. A group discards all received operands and every partial not yet injected
   while ``rst_n`` is low, and injects nothing of an earlier round after the
   ring leaves reset. The stops forget their rounds in reset, so a partial of an
   old round that arrives later matches a parity of 0 and is added into the next
   round of its slot.

A group takes a flit whose parity differs from the slot's current round as the
first of the next round. The parity bit catches a late partial only until the
slot's next round has passed through the stop on the return ring; a partial two
rounds late has the right parity again and is added.

Because every opening descriptor names every stop, every group sees each round
begin. A slot is free again about 93 cycles after the last flit of its round
leaves the controller (the groups' own latency, the inject pipeline and status
chain, 12 x 5 cycles on the return ring, and the drain), so sustained injection
at one 256-bit flit a cycle needs rounds of at least 16 flits spread over the
slots. With rounds of n flits over ``ACC_DEPTH`` slots taken in turn, the
sustained rate is about ``min(1, ACC_DEPTH x n / (n + 93))`` 256-bit flits a
cycle. An opening descriptor for a slot that is still in use waits at the head
of the queue and holds up every flit behind it, so the rounds sent between two
rounds of one slot must carry at least about 93 flits.

That rate also needs each stop to receive from one direction at a time. A stop
that both directions copy to shares its eject register between them, so each
runs at half rate, and since the two halves of a flit leave together, both
rings slow down. When a stop moves between rounds onto the ring that reaches it
sooner, the halves still on their way to it on the other ring pass its eject
register at half rate. A move loses at most 11 flit slots (22 cycles at half
rate), or 22 - 4 x d where that is more, for a stop d stops from the start of
the ring that it moves onto (d = s for stop s moving clockwise and 11 - s moving
counterclockwise). A workload that keeps the split of stops between the
directions fixed sustains the full rate. With rounds of 16 flits and every
group ready, ``make stop-moves`` measures exactly 22 - 4 x d for stops 0 to 5
moving clockwise and stops 6 to 11 moving counterclockwise. Stop 5 moving
counterclockwise and stop 6 moving clockwise lose one flit slot, the fence's,
and the other moves lose nothing.

Register port
-------------

All ``cfg_*`` signals are on ``reg_clk``.

============== ===== ======= =================================================
Port           Dir   Width   Description
============== ===== ======= =================================================
``cfg_req``    in    1       request, four-phase
``cfg_ack``    out   1       acknowledge, four-phase
``cfg_write``  in    1       1 for a write
``cfg_addr``   in    8       byte address, bits 1:0 ignored
``cfg_wdata``  in    32      write data
``cfg_rdata``  out   32      read data, valid while ``cfg_ack`` is high
============== ===== ======= =================================================

The requester raises ``cfg_req`` with the address, direction and write data,
and holds them until ``cfg_ack`` rises. It then lowers ``cfg_req``, and may
raise the next request once ``cfg_ack`` has fallen. The register side registers
the request with its fields, and only that request register crosses into the
core domain. The core performs the access, and the register side loads the read
data into its own register before it raises ``cfg_ack``. At the rated clocks,
with both sides out of reset, ``cfg_ack`` rises at the 3rd or 4th ``reg_clk``
edge after the one that first samples ``cfg_req`` high.

Registers
~~~~~~~~~

Every register is in the core domain and is reset by the core reset. A read
returns the value at the start of the cycle in which the core performs it.
Addresses not listed read 0, and writes to them are ignored. Bits that a
register does not list read 0, and writes to them are ignored.

======= ================= ====== ============================================================
Address Name              Access Description
======= ================= ====== ============================================================
0x00    ``CTRL``          RW     bit 0 ``RUN``, reset 1: while 0 no descriptor leaves the head of the queue; one that has started sends all its flits
0x04    ``STATUS``        RO     bits 4:0 descriptor queue occupancy, 0 to 16
0x08    ``SLOT_OPEN``     RO     bit s set while slot s is open
0x0C    ``SLOT_RESERVED`` RO     bit s set while slot s is reserved (return flit launched, not yet drained)
0x10    ``ERROR``         W1C    sticky error bits, below
0x14    ``OP_COUNT``      RW     ring flits injected, counting each half but not placeholders or fences, wrapping; a write clears it
0x18    ``DRAIN_COUNT``   RW     reduced flits drained, wrapping; a write clears it
0x1C    ``PARAMS``        RO     bits 7:0 ``STOPS``, 15:8 ``ACC_DEPTH``, 23:16 ``DESC_DEPTH``
======= ================= ====== ============================================================

=== ================= ================================================================
Bit ``ERROR`` name    Set when
=== ================= ================================================================
0   ``DESC_COUNT``    a descriptor with a count of zero reaches the head
1   ``DESC_SLOT``     a descriptor's slot is at or above ``ACC_DEPTH``
2   ``DESC_MASK``     an opening descriptor leaves out a stop
3   ``DESC_CLOSED``   a descriptor without ``open`` names a slot that is not open
4   ``SINK_CW``       a clockwise flit leaves stop 11 (its mask was wider than the ring)
5   ``SINK_CCW``      a counterclockwise flit leaves stop 0
6   ``TILE``          any stop dropped a partial (the status chain's error bit)
7   ``SUM_NONFINITE`` a return flit from stop 11 holds a lane whose exponent field is all ones (release 1.2 and later)
=== ================= ================================================================

A 12-bit mask shifted once per stop is empty after stop 11, so a working ring
never sets ``SINK_CW`` or ``SINK_CCW``. Placeholders and fences reach the ring's
ends with mask 0 and set neither.

Bit 7 was added in release 1.2 as a metal-only change of the top. Earlier
releases, and the 1.2 GHz grade, read it as 0 and ignore ``cfg_wdata[7]``. Take cycle n as the cycle in
which a return flit from stop 11 is on the controller's return input. The drain
buffer registers the flit at the end of cycle n, the exponent fields (bits 30:23
of each 32-bit lane) of that register are checked in cycle n+1, and if any of
the four is 0xFF (an infinity or a NaN) bit 7 is set at the end of cycle n+1. A
read that the core performs in cycle n+2 or later returns it. The flit is still
written into its drain place and drained as usual. A finite sum never sets the
bit, however large, and neither does a flushed subnormal. Like the other bits,
bit 7 is cleared by a write with ``cfg_wdata[7]`` at 1, stays set when a new
event comes in the cycle of that write, is cleared by the core reset, and keeps
its value through a register-port reset.

Slots, return and drain
-----------------------

Each slot is free, open or reserved. A descriptor with ``open`` makes a free
slot open. Each stop sets its held bit for the slot when the slot's last partial
has been added, and the status chain carries the AND of the twelve held bits to
the controller. When it arrives set for an open slot, the slot becomes reserved
and the controller launches a return flit for it into stop 0, one flit a cycle
at most. The return flit starts with -0.0 in every lane; each stop adds its
entry and resets it to -0.0, so the flit that reaches the controller holds the
sum of the twelve entries in stop order. It is written into the slot's own place
in the drain buffer and drained through ``gb_drain`` in arrival order. With
``gb_drain_ready`` high, the reduced flit is offered 82 - k cycles after stop k
takes its last partial, for the stop at which that comes latest, and one cycle
later for each slot launched ahead of it. When the
drain transfer happens the slot becomes free and the controller's parity for it
toggles. A stop toggles its own parity when the return flit passes it, so both
agree for every flit of the next round.

Arithmetic
----------

Sums are IEEE binary32 with round to nearest, ties to even. A subnormal operand
is read as zero of its own sign, and a result below the smallest normal
magnitude is flushed to zero of its own sign. Every NaN result is the quiet NaN
``0x7FC00000``. An accumulator entry starts each round at -0.0, and a partial is
added as ``entry + partial``. The return flit is added as ``flit + entry``. The
reduced sum is therefore ``(((-0.0 + e0) + e1) + ...) + e11``, where ``ek`` is
stop k's entry after its own partials were added in the order the group sent
them.

Resets of one domain alone
--------------------------

A core reset (``rst_n``) empties the skid buffers, the descriptor queue, every
ring stage, eject and inject buffer and the drain buffer, frees every slot,
clears every parity, held bit and error, sets every entry to -0.0, and resets
the registers. Flits in flight are lost. While the core is in reset, every ready that the
block drives and ``grp_eject_valid``, ``gb_drain_valid`` and ``cfg_ack`` are
low. ``gb_drain_data`` reads 0 from 3 cycles after the core enters reset until
the first drain flit is offered. The groups must be reset with it (contract rule 5).

``cfg_ack`` follows the core reset through a synchronizer on ``reg_clk``: it
falls at most 6 ``reg_clk`` cycles after ``rst_n`` falls, and stays low until
the core has left reset. An access that the core performed before the reset may
still be acknowledged in those cycles.

A register-port reset (``reg_rst_n``) resets only the register side of the
crossing. ``cfg_ack`` falls at most 4 ``reg_clk`` cycles after ``reg_rst_n``
falls. The core's registers keep their values.

=========================================== ===================================================
Case                                        Outcome
=========================================== ===================================================
core reset with no access pending           nothing is seen on the register port
core reset while an access is pending       ``cfg_ack`` stays low until the core leaves reset; the access is then performed, a write against reset values
core reset after ``cfg_ack`` rose           ``cfg_ack`` falls during the reset; the requester may lower ``cfg_req`` as usual
register reset while an access is pending   the access may or may not be performed; no field is torn, and ``cfg_ack`` stays low until a new request is acknowledged
first cycle after either reset ends         a request raised then is performed once both sides are out of reset; the register side is out of reset from the 2nd ``reg_clk`` edge after ``reg_rst_n`` rises
=========================================== ===================================================

Requests that meet
------------------

======================================================== ===========================================================
Meeting                                                  Outcome
======================================================== ===========================================================
both directions copy to one group                        round-robin between the two eject buffers; order kept within a direction, free between them
inject and return on one entry in one cycle              the return clears the entry and its held bit; a partial checked in that cycle sees the state before the clear, and a sum written back in that cycle is lost. Under the contract this never happens
two partials for one slot back to back                   the second waits in the inject skid buffer until the first has been written back (no bypass); the skid buffer is in order, so partials behind it wait too
descriptor push to a full queue                          refused: ``gb_desc_ready`` is low while the queue and its skid buffer are full
push and pop on a full queue in one cycle                the pop frees a place that the push can take one cycle later, since ready is registered
pop of an empty queue                                    no pop; the injector waits
new error in the cycle of a write-one-to-clear           the bit stays set
counter increment in the cycle of a write                the counter is cleared; an increment within a cycle of the write may be lost
drain arrival and read on one place                      a place is read only after its flit has arrived, and is rewritten only after the slot has drained and reopened, so the two never meet
slots held at every stop while others wait to launch     launched one a cycle, lowest waiting slot first
======================================================== ===========================================================

Scan
----

================= ===== ============ ====================================================
Port              Dir   Width        Description
================= ===== ============ ====================================================
``scan_en``       in    1            shift enable; also the test enable of every clock gate
``scan_in``       in    ``SCAN_TOP`` chain inputs
``scan_out``      out   ``SCAN_TOP`` chain outputs
================= ===== ============ ====================================================

Chains 0 to 47 run through the tiles (chain ``4k + c`` is chain c of stop k),
chains 48 to 50 through the controller's core-clock flip-flops, and chain 51
through its register-clock flip-flops. In shift mode both clocks run at 100 MHz
and ``scan_en`` is 1. The chains are stitched during layout, so in the RTL every
``scan_out`` is 0.

The ring stop, ``tdr_tile``
---------------------------

The tile has one port set on each side of its own outline. Ring ports of
adjacent stops are joined directly at the top, ``cw_out`` of stop k to
``cw_in`` of stop k+1, and likewise for the other rings.

====================== ===== ================ ===========================================
Port                   Dir   Width            Description
====================== ===== ================ ===========================================
``clk``                in    1                core clock
``rst_n``              in    1                synchronous reset from the top's tree, registered once in the tile; the tile's readies and valids are low after the second edge at which ``rst_n`` is low, and its readies rise at the second edge at which it is high again
``cw_in_valid``        in    1                clockwise flit from the previous stop
``cw_in_ready``        out   1
``cw_in_data``         in    128
``cw_in_mask``         in    12               bit 0 names this stop
``cw_in_tag``          in    8
``cw_out_*``           out                    the same fields to the next stop, ``cw_out_ready`` in
``ccw_in_*``                                  the same for the counterclockwise ring
``ccw_out_*``                                 the same for the counterclockwise ring
``ret_in_valid``       in    1                return flit, no ready
``ret_in_slot``        in    4
``ret_in_data``        in    128              four FP32 lanes
``ret_out_*``          out                    the same fields to the next stop
``sts_in_held``        in    ``ACC_DEPTH``    held bits of the earlier stops
``sts_in_err``         in    1                error of the earlier stops
``sts_out_held``       out   ``ACC_DEPTH``    ``sts_in_held`` AND this stop's held bits, registered; 0 in reset
``sts_out_err``        out   1                ``sts_in_err`` OR this stop's error pulse, registered; 0 in reset
``grp_eject_*``                               as at the top, one stop
``grp_inject_*``                              as at the top, one stop
``scan_en``            in    1
``scan_in``            in    4
``scan_out``           out   4                0 in the RTL
====================== ===== ================ ===========================================

A stop copies a flit whose mask bit 0 is set into its eject buffer, and forwards
it with the mask shifted right by one if any other bit is set. A flit with mask 0
is a placeholder, which the stop forwards unchanged and copies nowhere. The flit leaves
the stop's input buffer only when every place it goes can take it. The operand
hop, from ``*_in`` to ``*_out``, is 2 cycles. With nothing ahead of it, a flit
reaches ``grp_eject`` 3 cycles after it is taken at ``*_in``. A last partial
shows on ``sts_out_held`` 6 cycles after it is taken. A dropped partial raises
``sts_out_err`` for one cycle, 3 cycles after it is taken. The return hop, from
``ret_in`` to ``ret_out`` with the add, is 5 cycles, and the status chain takes
one cycle a stop.
