Tile layout to GDS
==================

The tile (``tdr_tile``, ``ACC_DEPTH`` 14) goes from its synthesized netlist to
GDS in the stock flow, with our own hooks for the scan chains, the clock tree
and timing repair. This record covers two runs on 8 threads. The trial run
(build folder ``tile_back/run1``) found one port left without its buffer, and
the flow run (``tdr_tile``) is the database that went through sign-off.

Scan chains
-----------

The 5,377 scan flops are stitched into four chains after global placement,
dealt out by column so that chain c takes the c-th quarter of the tile. Each
chain climbs the left half of its quarter and comes back down the right half,
crossing bands of four rows in turn, so both of its ends lie near the scan
ports in the middle of the south edge. The scan ports get their buffers in the
same step. The chains take 6,664 um of wire by Manhattan distance, 1.24 um a
link.

===== ====== ======== ========================================
Chain Flops  Inverted First flop
===== ====== ======== ========================================
0     1,345  yes      ``u_cw.u_input.skid_data[26]``
1     1,344  no       ``u_cw.u_input.skid_data[5]``
2     1,344  no       ``u_cw.out_data[1]``
3     1,344  no       ``u_cw.out_data[30]``
===== ====== ======== ========================================

SDFH drives QN alone, so every flop inverts and a chain of odd length shows its
input inverted at ``scan_out``. Stitching writes these lengths and inversions to
``scan_chains.tsv``. The floorplan check traces every chain from ``scan_in`` to
``scan_out`` across any buffers that repair put on its links, and holds the
lengths and inversions to that record. It failed as it should on a record with
one inversion flipped, and on a copy of the placed database in which one flop's
scan input was moved to its own output (chain 3 then stopped after 962 flops,
with 382 flops off every chain).

The flow reads the functional constraints with ``scan_en`` free, so repair
builds its buffer tree and hold repair covers the shift paths. In the routed
tile ``scan_en`` reaches its 5,391 pins (5,377 flops and 14 clock gates)
through 266 buffers and inverters on up to ten levels, with a fanout of 48 at
most. Sign-off holds ``scan_en`` by case analysis in each mode.

The shift simulation (``tile-scan-shift``) runs the routed netlist from an
unknown state with ``scan_en`` at 1 and every functional input left open. It
shifts 2 x 1,345 + 256 pseudo-random bits into each chain and checks that each
comes out exactly the chain's length later with the recorded inversion:

::

  chain 0: length 1345, inverted 1, 1602 bits out as shifted in, 0 wrong
  chain 1: length 1344, inverted 0, 1603 bits out as shifted in, 0 wrong
  chain 2: length 1344, inverted 0, 1603 bits out as shifted in, 0 wrong
  chain 3: length 1344, inverted 0, 1603 bits out as shifted in, 0 wrong
  SCAN PASS: 4 chains flushed

On a copy of the netlist in which the scan input of
``u_accumulator.g_entry[3].value[77]`` takes that flop's own output
(``tile-scan-shift-broken``), chain 3 gave only unknowns after its length and
the run failed:

::

  chain 3: length 1344, inverted 0, 0 bits out as shifted in, 1603 wrong
  ERROR: scripts/tile_scan_shift_tb.sv:107: SCAN FAIL: 1 of 4 chains

Clock tree and repair
---------------------

The tree is built from BUFx4f, BUFx8 and BUFx12f (RVT) with the clock wires
estimated on M5, a skew limit of 20 ps, routing reserve included, and a slew aim
of 60 ps. It has 261 buffers on at most six levels, a latency of 258 to 263 ps
and 4.2 ps of skew by the builder's own estimate. Sign-off read 236 ps of mean
latency at SS, 9.2 ps of skew, 4.5 ps of port-register skew and a clock slew of
36.9 ps at TT.

After the tree the constraints are read again, so that port budgets count from
the mean clock arrival, and setup and hold are repaired at both corners with a
hold margin of 10 ps. Hold repair took 1,999 buffers after the tree and 405 at
global route. Of these 2,404 buffers, 1,336 end at a scan input, 704 at a data
input and the rest at ports or behind other buffers. The nets between the ports
and their buffers are left untouched from the tree on (see the trial run below).

Stages of the flow run
----------------------

Slack is in ps at SS against the 1.0 ns clock. The figures up to global route
are the flow's own, with ideal clocks at placement and both corners from the
tree on. Cell area includes the taps and port buffers.

================= ======= ===== ======= ============= ========== ============ =========== =======
Stage             WNS     TNS   Hold    Overflow      Router DRC Cell area    Utilization Time
================= ======= ===== ======= ============= ========== ============ =========== =======
placement         +29.1   0     +15.4   --            --         3,734 um2    63.4%       40 s
clock tree        +0.8    0     +10.0   --            --         3,952 um2    67.1%       18 s
global route      +10.3   0     +10.2   0 (11 before  --         4,001 um2    67.9%       15 s
                                        extra passes)
detailed route    --      --    --      --            0          --           --          9 s
final, extracted  +12.5   0     +7.7    --            0          --           --          17 s
sign-off          +17.0   0     +8.8    --            0          3,965 um2    67.9%       18 min
================= ======= ===== ======= ============= ========== ============ =========== =======

The final row is our own routed report (``tile-routed-timing``) on the flow's
extracted parasitics, setup at SS and hold at FF. Sign-off extracts afresh and
reads every mode at each corner; its cell area leaves the taps out. The worst
paths are the same in both:

=========================== ================ ====================================================
Check                       Slack            Path
=========================== ================ ====================================================
setup, func, SS             +17.0 ps         ``ccw_out_ready`` to ``u_ccw.u_input.out_data[143]``
hold, func and shift, FF    +8.8 ps          ``grp_inject_data[87]`` to ``u_inject.u_buffer.skid_data[87]``
hold, register to register  +27.3 ps (SS)    ``u_inject.u_buffer.out_data[129]`` to ``u_inject.stage1_slot[1]`` (scan input)
setup, shift, SS            +4,581 ps        ``grp_eject_ready`` to ``u_eject.out_data[117]``
=========================== ================ ====================================================

The worst hold paths start at inputs whose minimum delay is 0 ps. At the top
each of them comes from a neighbour's flop and wire, so these are the bound that
flat timing will ease, not tighten. Routing came to 133,758 um of wire and
245,534 vias on M2 to M6, and the flow from synthesis to GDS took 2 min 21 s.
A second build from the same netlist and scripts (``tile_back/repro``) gave the
same DEF of every stage, final netlist and parasitics byte for byte, and a GDS
of the same content.

The tile ends at 25,997 cells, taps and fillers aside, against 21,264 from
synthesis. The difference is mostly the 2,404 hold buffers, 1,180 port buffers
and 261 clock buffers. Of all cells 78.8% are RVT, 14.9% LVT and 6.3% SLVT.

Views
-----

``tile-views`` writes the abstract (``tdr_tile.lef``) and a timing view for each
of the slow, typical and fast corners, each in its own session with only that
corner's libraries, from ``constraints/tdr_tile.views.sdc`` and the routed
tile's extracted parasitics. The clock-to-output of ``ret_out_data[0]`` at the
smallest load and slew is 350 ps in the slow view, 247 ps in the typical and
189 ps in the fast one, so the fast view does not carry slow delays.

Trial run: a port without its buffer
------------------------------------

The trial run reached GDS with the same settings, except that nothing kept the
port buffers. Sign-off's timing checks on it (``--only timing``) passed slack,
clocks and port skew, but electrical failed:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: grp_eject_ready

The input buffer of ``grp_eject_ready`` was still there after placement and gone
after the tree: setup repair after the tree had taken it out to speed the path
into the eject register. The hook after the tree now marks every net between a
port and its single buffer as not to be touched before it repairs. With that,
electrical passed in the flow run, and setup and hold moved by under 3 ps.

=============================== ================= ===============
Figure                          Trial run         Flow run
=============================== ================= ===============
setup slack, SS (sign-off)      +19.7 ps          +17.0 ps
hold slack, FF (sign-off)       +7.4 ps           +8.8 ps
ports without a buffer          1                 0
hold buffers                    2,400             2,404
=============================== ================= ===============

What was not run
----------------

No ECO was needed, since every flow item passed at sign-off. The shift
simulation uses the kit's RVT models for every cell and runs without delays, so
it checks the chains' connections and order, not their timing, which sign-off's
shift mode covers. The scan paths were not simulated with the clock gates
closed in functional mode, and no capture test or ATPG was run. The tile's
utilization after the tree, hold and repair buffers is 67.9% against the 60% at
which the outline was sized.
