Dazhou-TDR integration notes
============================

Dazhou-TDR (``tdr_top``) is one operand-distribution and partial-sum reduction
ring, a hard block with its own clock tree, power grid and scan chains. The chip
places it eight times, once per accelerator cluster, and connects each copy to
its cluster's global buffer on the west edge, to the twelve processing-element
groups along the north and south edges, to a register bus on its own clock, and
to the chip's clocks, resets, scan and power bumps. Inside, twelve copies of the
hardened ring stop ``tdr_tile`` sit in two rows with the controller in a column
at the west end. What is seen at the ports is specified in the Dazhou-TDR
interface document, and why the block is built as it is in the Dazhou-TDR plan.

Figures name the run that made them. All come from the ``make signoff`` of
commit ``7451dc7`` on a clean checkout (Clean-checkout sign-off, Results)
unless another run is named. Within that run, the *tile sign-off* and the *top
sign-off* are the whole sign-off runs of the two levels, and the *checks* are
the project's own scripts on the same build. Figures of the leakage-recovered
design come from the *recovery* (Leakage recovery).

Outline
-------

.. Every figure that changes with the outline is in this section.

================================= ==================================================
Item                              Value
================================= ==================================================
block outline                     422.388 x 234.36 um (98,991 um2), 1.80 : 1
tile outline                      59.238 x 105.30 um (6,237.8 um2), 1.78 : 1
middle of the west edge (y0)      the M4 track at 117.180 um
tile origins                      see the table below
tile group pins                   at x = 2.076 to 57.132 um in the tile's own
                                  frame, about 0.20 um apart
bump rows                         5 rows at y = 17.18 + 50 j um (j = 0 to 4), each
                                  of 17 bumps at x = 11.194 + 25 i um (i = 0 to
                                  16), VDD for even i and VSS for odd i (45 VDD,
                                  40 VSS)
================================= ==================================================

The tile origins are those of the top sign-off's layout. North-row tiles stand
in R0 and south-row tiles in R180, so every tile's group ports face the nearer
long edge of the block.

==== ====== =========== ====================
Stop Row    Orientation Origin (x, y) in um
==== ====== =========== ====================
0    north  R0          30.240, 123.120
1    north  R0          94.176, 123.120
2    north  R0          158.544, 123.120
3    north  R0          222.912, 123.120
4    north  R0          286.848, 123.120
5    north  R0          351.216, 123.120
6    south  R180        351.378, 5.940
7    south  R180        287.010, 5.940
8    south  R180        222.642, 5.940
9    south  R180        158.706, 5.940
10   south  R180        94.338, 5.940
11   south  R180        29.970, 5.940
==== ====== =========== ====================

Placement
---------

The abstract obstructs M1 to M9 over the whole outline, so the chip can route
nothing across the block. Signals connect at the edge pins and power at the M9
straps. The pins and straps follow the kit's preferred directions (M4 and M8
horizontal, M5 and M9 vertical), so the block can be mirrored or turned by 180
degrees, but not by 90. Every signal pin lies on a track of the kit's M4 or M5
grid in the block's own frame, and each copy must be placed so that its pins
stay on the chip's tracks.

Pins
----

Every signal pin is a single shape on the die edge. There are no pins on the
east edge.

West edge
~~~~~~~~~

The global-buffer, register, clock, reset and scan ports sit on the west edge
on M4, one pin every 0.192 um (four tracks). Their places are counted from the
middle of the edge, place 0 being the M4 track y0 in the outline table, so a
port at place n sits at y0 + 0.192 n um. Within each bus, bit 0 is the one
nearest the middle. A gap of eight places parts the register port from the
global-buffer inputs, and the scan ports from the drain port.

=========================================== ============ ===============================
Ports, in order of place                    Places       Group
=========================================== ============ ===============================
``cfg_rdata[31:0]``                         +379 to +410 register port
``cfg_wdata[31:0]``                         +347 to +378 register port
``cfg_addr[7:0]``                           +339 to +346 register port
``reg_clk``, ``reg_rst_n``, ``cfg_req``,    +334 to +338 register port
``cfg_ack``, ``cfg_write``
``gb_desc_data[63:0]``                      +262 to +325 descriptors
``gb_desc_valid``, ``gb_desc_ready``        +260, +261   descriptors
``gb_op_data[255:0]``                       +4 to +259   operands
``gb_op_valid``, ``gb_op_ready``            +2, +3       operands
``clk``, ``rst_n``, ``scan_en``             -1, 0, +1    clock, core reset, scan enable
``gb_drain_valid``, ``gb_drain_ready``      -2, -3       drain
``gb_drain_tag[7:0]``                       -4 to -11    drain
``gb_drain_data[127:0]``                    -12 to -139  drain
``scan_in[51:0]``                           -148 to -199 scan
``scan_out[51:0]``                          -200 to -251 scan
=========================================== ============ ===============================

For example, ``cfg_rdata[31]`` is at place +410, 78.72 um above y0, and
``gb_drain_data[127]`` at place -139, 26.688 um below it.

North and south edges
~~~~~~~~~~~~~~~~~~~~~

Each group's ports sit on M5 straight over the tile that serves it, at the x of
that tile's own pins, so a group's wires leave the block square to the edge.
Stops 0 to 5 are on the north edge from west to east, and stops 6 to 11 on the
south edge from east to west. Stop k owns bit k of each valid and ready, data
bits ``128k+127:128k`` and tag bits ``8k+7:8k``.

A tile has 276 group pins spread evenly along its outer edge, each on the
nearest M5 track (span and spacing in the outline table). Reading away from
the tile's west corner in its own frame, the order is ``grp_eject_data[0]`` to
``[127]``, ``grp_eject_ready``, ``grp_eject_tag[0]`` to ``[7]``,
``grp_eject_valid``, then the same four for ``grp_inject``, where the tile's
bit i is bit 128k+i (or 8k+i) of the block's port. On the north edge that runs
west to east. The south row is turned by 180 degrees, so there it runs east to
west, and ``grp_inject_valid`` of each south stop is its westmost pin.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide and running the full
height, each rail every 10.8 um with the two rails interleaved. The abstract
also lists the rails' shapes on M1, M2, M6 and M8, but the chip connects at M9
alone.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, which
is how the sign-off reads it. An input delay is the share of the cycle that the
chip side takes before the pin, and an output delay is the share that it takes
after the pin, its own setup included. The block keeps the rest. Hold budgets
are 0 ps on both sides.

=========================================== =============== ============== ======
Ports                                       Clock           Input, output  Mode
=========================================== =============== ============== ======
``gb_*``                                    ``clk``         650 ps         func
``grp_*``                                   ``clk``         400 ps         func
``cfg_*``                                   ``reg_clk``     2000 ps        func
``scan_in[50:0]``, ``scan_out[50:0]``       ``clk``         500 ps         func
``scan_en``                                 ``clk``         held at 0      func
``scan_in[51]``, ``scan_out[51]``           ``reg_clk``     2000 ps        func
every port but the resets                   either          5000 ps        shift
``rst_n``, ``reg_rst_n``                    its own         asynchronous   both
=========================================== =============== ============== ======

Every input, ``clk`` and ``reg_clk`` included, was timed with a
``BUFx2_ASAP7_75t_R`` driving it, and every output with 3 fF of load. A reset pin
may change at any time. Each reaches only the first stage of its synchronizer,
within 1 ns.

As an example, take a global-buffer flop that drives ``gb_op_data[7]``. Its bit
must reach the pin within 650 ps of the clock edge as the ring's registers see
it, and at SS those see it 456.7 ps after it reaches ``clk``. If the chip's tree
delivers ``clk`` to the block 456.7 ps ahead of the global buffer's own flops,
the 650 ps belong to the global buffer alone. In the recovered top's sign-off
of the release run (``runs/release.rst``), the worst global-buffer input kept
+18.9 ps of setup (``gb_op_data[177]``) and the worst ``gb_drain_data`` output
+71.2 ps (``gb_drain_data[88]``), both at SS.

Flat timing across both levels (``make flat-timing``, and ``make eco-checks``
for the recovered levels) on the netlists and parasitics of the sign-off runs
met setup by +11.8 ps at SS and hold by +8.7 ps at FF on the recovered design,
and by +12.1 and +8.7 ps on the closed one, in both modes. Its worst setup path
is the same ``gb_op_data[177]`` input into ``u_ctrl.u_op_skid.out_data[177]``,
which keeps about 7 ps less flat than in the top sign-off because the
controller's registers see the clock 7.3 ps ahead of the tiles' at SS (Clocks).

Clocks
------

``clk`` (1.0 GHz) enters at the middle of the west edge and runs along the
centre channel to the twelve tile clock pins and the controller's registers.
``reg_clk`` (250 MHz) enters at the foot of the register port and clocks only
the register side of the controller's crossing, 55 flops in all. The two clocks
are asynchronous and must come from the chip as such. The ring synchronizes
everything that passes between them, and nothing at its ports is timed from one
clock to the other. In shift mode both run at 100 MHz.

Mean arrival at the block's port registers, from the clock pin (recovered
top's sign-off; the closed top's differs by at most 0.2 ps):

=========== ========== ========== ==========
Clock       SS         TT         FF
=========== ========== ========== ==========
``clk``     456.7 ps   331.7 ps   259.6 ps
``reg_clk`` 80.4 ps    56.1 ps    42.1 ps
=========== ========== ========== ==========

The port registers lie within 14.4 ps of that mean on ``clk`` and 0.8 ps on
``reg_clk`` at SS.

The project's clock report (checks, ``make top-clock-report`` on the layout of
the top sign-off) holds the twelve tile clock pins within 10 ps of each other
and the controller's registers within 30 ps of the tiles' registers, at every
corner. The release run met both. The tile clock trim
(``flow/tdr_top/clock_trim.tcl``, after the tree and again on the routed wires)
judges the slow and the fast corner together, with buffers of all three
thresholds, so that the pins stay together as the corners scale.

====== ======================== ======= ================= ======================
Corner Tile clock pins, from    Spread  Added inside each Controller's registers
       ``clk``                          tile              against the tiles'
====== ======================== ======= ================= ======================
SS     215.7 to 221.2 ps        5.4 ps  237.2 to 245.1 ps 7.3 ps ahead
TT     158.5 to 161.7 ps        3.2 ps  169.8 to 173.9 ps 5.4 ps ahead
FF     123.9 to 129.5 ps        5.6 ps  131.3 to 133.6 ps 4.8 ps ahead
Bound                           10 ps                     30 ps
====== ======================== ======= ================= ======================

At SS the pins of stops 4 to 7 are the earliest and those of stops 0, 1, 10 and
11 the latest; at TT and FF it is the other way round. The delay inside a tile
follows its pin's slew, as the tile's view gives it. The spread is the report's
own figure and the ranges are rounded, so they may differ by 0.1 ps. The
recovery keeps the closed clock tree (its sign-off's ``frozen`` check compares
it), and the report was run on the closed top only. The top's timing views give the insertion at its clock
pins as minimum and maximum clock-tree paths, which the chip's tree can balance
against.

Power
-----

The block takes power only from bumps over its M9 straps. Sign-off modelled
16 um pads, 50 um apart on each rail, with VDD and VSS alternating every 25 um
along rows 50 um apart (rows and counts in the outline table). Each pad feeds
every M9 strap of its rail whose centre line it covers, at the pad's middle and
both ends, which gives 210 VDD and 165 VSS feed points. The exact points are the
``[power]`` table of the generated bump list ``signoff/tdr_top.bumps.toml``,
which ``make top-bumps`` derives from the outline and the grid. The chip's bump
map must give each rail at least these feeds, since the drop below holds only
for them.

The static drop of 3% per rail is shared out between the levels because their
drops add, 1% in the tile and 2% at the top. Both analyses hold their feeds at
an ideal supply (the tile at its M6 pins, the top at the bump points), so the
drop of the package and of the bumps themselves comes on top and is the
chip's to budget. The drops below are from the recovered levels' sign-off runs
in the release run; the closed levels' differ by less than 0.01 points.

============================= ================ ================ =======
Level                         VDD              VSS              Limit
============================= ================ ================ =======
tile, from its M6 pins        0.45% (3.17 mV)  0.42% (2.94 mV)  1%
top, from the bumps, with     0.90% (6.27 mV)  1.17% (8.20 mV)  2%
each tile's power
============================= ================ ================ =======

One recovered ring drew 159.9 mW at TT on the top bench's sustained workload
(recovered top's sign-off), each tile counted at the 12.61 mW of its own run, so
eight rings draw about 1.28 W on that workload. Standard-cell leakage at TT is
0.1164 mW for the recovered ring as a whole and was 0.2395 mW before the
recovery (``make eco-checks`` on both routed databases of each level).

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register side of the register
port. Both are active low and asynchronous, and each is synchronized inside by
two flops on its own clock. The interface document (Clocks and resets) sets
their length with both clocks running: ``rst_n`` low for at least 32 ``clk``
cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles. At power-up both
stay low until the clocks run and those lengths have passed, and they can then
be released in either order. The whole ring leaves reset in one cycle, at most
6 ``clk`` cycles after ``rst_n`` rises, and until then every ready and valid
that the block drives is low.

A reset of one domain alone is allowed, and the interface document (Resets of
one domain alone) gives its outcome in full. In short, a core reset empties the
ring, frees every slot and loses the flits in flight, while the register values
seen through ``cfg_*`` return to their resets and ``cfg_ack`` stays low until
the core is out. A register-port reset touches only the register side, and the
core's registers keep their values. The groups must be reset with ``rst_n``
(below).

The groups' side
----------------

The ring is free of deadlock and its sums are right only while every group
keeps the contract of the interface document (The groups' contract). For the
chip, that means:

- ``grp_eject_ready`` depends only on space in the group's own buffer, never on
  which flit comes next.
- A group that waits for both halves of a 256-bit flit before it frees buffer
  space must buffer at least 40 flits, because the opposite direction can hold
  38 flits between the controller and the group, and every later flit holds a
  place there behind the awaited half (Release 1.3).
- A group injects for a round only after it has received an operand flit of
  that round, and sends exactly one last partial per round, after all the
  round's halves that name its stop have arrived.
- While ``rst_n`` is low, a group discards every operand it holds and every
  partial not yet injected, and after the reset it injects nothing of an
  earlier round. The stops forget their rounds in reset, so an old partial would
  be added into the next round of its slot.

Scan
----

The block has 52 chains behind ``scan_in[51:0]`` and ``scan_out[51:0]``. In
shift mode both clocks run at 100 MHz and ``scan_en`` is 1 while the chains
shift; it must settle within the shift mode's port budget of 5 ns, half the
shift period, after the ``clk`` edge at which it changes, and the register
clock's 58 scan flip-flops must see it settled before ``reg_clk`` shifts. It is
also the test enable of every clock gate. In functional mode ``scan_en`` must
be 0.
The chains never mix clock domains, and the lengths below are those of the
top's stitching record (``scan_chains.tsv``) of the top sign-off's layout. A
chain marked inverted gives out the complement of what was shifted in.

============= ================================= =========== ====== ========
Chains        Flops                             Clock       Length Inverted
============= ================================= =========== ====== ========
4k            stop k, for k = 0 to 11           ``clk``     1,345  yes
4k+1 to 4k+3  stop k                            ``clk``     1,344  no
48            controller                        ``clk``     1,367  yes
49            controller and reset tree         ``clk``     1,367  yes
50            controller                        ``clk``     1,366  no
51            register side of the controller   ``reg_clk`` 55     yes
============= ================================= =========== ====== ========

A full load takes 1,367 shift cycles, 13.67 us at 100 MHz. The shift simulation
(checks, ``make top-scan-shift``) flushed all 52 chains of the routed top with
the tiles' routed netlist, and ``make eco-checks`` did the same on the recovered
netlists. The recovered top's sign-off timed shift mode with +452.0 ps of
setup at SS and +8.7 ps of hold at FF, with ``scan_en`` held at 1. From
release 1.3 the shift mode leaves ``scan_en`` free, so its paths from the pin to
every core-clock scan flip-flop's and clock gate's enable are timed within that
5 ns, and the functional paths at the shift period with them. Into the register
clock's scan flip-flops it would be a crossing, which the block bounds by one
core period, and a 5 ns budget can't meet that: the shift constraints hold those
58 scan enables at 1, so that path is not timed. Capture was not timed as a
mode of its own, and no ATPG was run.

What the timing views leave out
-------------------------------

The views are written from the routed top with its extracted parasitics and
the tiles' own views, one corner a session, from the functional constraints
without port drivers. Three things are not in them.

The register port's crossing bounds are missing. The functional SDC bounds each
crossing between ``clk`` and ``reg_clk`` by ``set_max_delay -ignore_clock_latency``
of one core period and takes it out of hold, naming the synchronizers' first
stages and the access and read-data registers with ``-to``. The layout tool
leaves every exception with ``-to`` or ``-through`` out of a view, so those paths
may look tighter in the views than the block needs. The block's own sign-off
checks them (crossings and slack, top sign-off), and they need nothing from
the chip.

Shift mode has no view. Chip timing of shift needs the netlist, parasitics and
shift SDC of both levels.

The tiles inside the top's view are timed by their own views, not flat. Flat
timing across both levels (``make flat-timing``) is the final word on the links
between tiles and is given above.

When the chip times the block flat from its netlists, its constraints must carry
the block's own exceptions, which the handed-off SDCs hold: ``scan_en`` at 0 in
functional mode (free in shift), the constant top bit of each tile's outgoing
masks (``cw_out_mask[11]``, ``ccw_out_mask[11]``), the reset bounds and the
crossing bounds above. Both SDCs source the sign-off command's SDC library
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which makes each port budget
count from the mean register arrival, so they can't be read without it as they
stand.

Hand-off
--------

``make handoff`` collects both levels into ``build/handoff/tdr_tile`` and
``build/handoff/tdr_top`` under the names below, with ``manifest.tsv`` beside
them giving each file's size, sha256 and source, the commit and each level's
sign-off verdict. It builds nothing. Each level's files are one make variable a
kind (``TILE_HANDOFF_GDS``, ``TOP_HANDOFF_LIB_SLOW`` and so on), and
``HANDOFF_FROM`` chooses between the closed design (``closed``, the default) and
the leakage-recovery ECO's outputs (``eco``). The collection fails, and writes
nothing, when a listed file is missing or empty, when a level's GDS, DEF or SDC
is not the file that its sign-off report judged, when the tile's GDS and views
are not those that the top's sign-off read, when an abstract's outline differs
from its layout, or when a view is older than its database.
``make handoff-missing`` must fail on a list with one file missing.

=============== ============================= ========================================================
Kind            File (for ``tdr_top``)        Contents
=============== ============================= ========================================================
DB              ``tdr_top.odb``               the layout tool's own database of the routed block
DEF             ``tdr_top.def``               the same layout for other tools
GDS             ``tdr_top.gds``               the layout, with the twelve tiles merged in
LEF             ``tdr_top.lef``               abstract: outline, pins, M9 supply straps, obstruction
LIB_SLOW,       ``tdr_top_slow.lib``,         timing views at SS, TT and FF, functional mode
LIB_TYPICAL,    ``tdr_top_typical.lib``,
LIB_FAST        ``tdr_top_fast.lib``
NETLIST         ``tdr_top.v``                 routed netlist, each tile one instance of ``tdr_tile``
SPEF            ``tdr_top.spef``              extracted parasitics of the top's own nets
SDC_FUNC,       ``tdr_top.func.sdc``,         constraints of each mode
SDC_SHIFT       ``tdr_top.shift.sdc``
SCAN            ``tdr_top.scan_chains.tsv``   every chain with its length, inversion and end flops
RECORDS         ``records/*.json``            Vt shares and standard-cell leakage at TT
=============== ============================= ========================================================

The tile's files carry the same names with ``tdr_tile``. A flat netlist of the
block needs the tile's netlist beside the top's, and flat parasitics need both
SPEF files. The views are written by ``make tile-views top-views`` from each
level's routed database, and the GDS, DEF, netlist and parasitics by the layout
flow. ``make signoff`` rebuilds both levels from a clean checkout and ends with
the hand-off of the recovered design.

The hand-off is meant to carry the leakage-recovered levels (``make handoff
HANDOFF_FROM=eco``). The recovery changes the threshold voltage or size of
cells off the clock network and routes the resized cells' nets again. The
ports, pins, outline, logic and clock tree of each recovered level are frozen
to the closed design's, and its sign-off checks them against the closed DEF
(``[frozen]`` in ``signoff/tdr_tile_eco.toml`` and
``signoff/tdr_top_eco.toml``). Sign-off's power check puts standard-cell
leakage at TT as below, for the closed levels in the tile and top sign-off and
for the recovered ones in their own sign-off runs.

=================== ========= =========
Level               Closed    Recovered
=================== ========= =========
tile                0.0215 mW 0.0098 mW
top's own cells     0.0181 mW 0.0093 mW
=================== ========= =========

All figures are from the release run (``runs/release.rst``), in which the
whole sign-off of each recovered level passed with ``--release``, its leakage
goal of 0.012 mW included.

Release 1.2: spare cells and ERROR bit 7
----------------------------------------

Release 1.2 is the 1.0 GHz grade with spare cells in both levels' base layers and
one functional change, ``ERROR`` bit 7 (``SUM_NONFINITE``), made as a metal-only
ECO on the recovered top. The hand-off of release 1.2 is the ECO'd top with the
base's recovered tile, collected by ``make handoff HANDOFF_FROM=nonfinite`` into
``build/handoff_nonfinite``. Its files are named as above, except that the top's
constraints keep their own names (``tdr_top_nonfinite.func.sdc`` and
``tdr_top_nonfinite.shift.sdc``) beside the base's ``tdr_top.func.sdc`` and
``tdr_top.shift.sdc``, which they read from the same folder. Figures in this
section are from the release run of 1.2 (``runs/release_1_2.rst``).

The register change
~~~~~~~~~~~~~~~~~~~

The interface document (Registers) specifies bit 7. It is set when a return
flit from stop 11 holds a lane whose exponent field is all ones, and a read that
the core performs two cycles after the flit was on the controller's return input
returns it. It is sticky, cleared by writing 1 to it, and cleared by the core
reset. No port was added, but ``cfg_wdata[7]`` is now read, so the chip must
drive it like the other write-data bits (it was an ignored input before).
Earlier releases read bit 7 as 0.

The write-data bit crosses from ``reg_clk`` to ``clk`` on two spare flip-flops,
``u_ctrl.spare_port_flop_reg_clk_0`` and ``u_ctrl.spare_port_flop_clk_2``. The
ECO's constraints bound the crossing into the second one by one core period and
waive its hold, as the base's constraints do for the other access registers. A
chip-level timing run must read the ECO's constraints, not the base's: with the
base's alone the pair is timed as a synchronous path and misses hold by about
200 ps at FF.

Spare cells
~~~~~~~~~~~

Every spare is an RVT cell at the smallest drive outside the dont-use list.
Spare gates take their inputs from tie cells (``TIELOx1``) of their own cluster,
leave their outputs open and are dont_touch. Spare flip-flops are ``SDFHx1``
scan flip-flops on the free-running clock of their region, with their scan
enable on ``scan_en``, stitched into the scan chains of their clock domain and
flushed by the scan shift simulation like every other flip-flop. Their data
input is tied low. Each spare is named after its cluster (``spare_c4_or2x2_0``,
``u_ctrl.spare_drain_nor2x1_3``), and the spare figures of
``make spare-figures`` list them by type.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
   * - tile
     - 12 full clusters, 3 columns by 4 rows, every register within about
       20 um of one
     - 240, 24 of them flip-flops on ``clk``
     - 28.9 um2
   * - top
     - 2 large clusters (register port, with 3 flip-flops on ``reg_clk`` and 3 on
       ``clk``; drain buffer, 3 on ``clk``), 9 full clusters up the controller
       column, 14 small clusters by the registers of the reset tree
     - 519, 41 of them flip-flops
     - 57.0 um2

A full cluster holds two inverters, a buffer, two NAND2, two NOR2, one each of
AND2, OR2, AOI21, OAI21, AO22, AOI22, XOR2 and XNOR2, two flip-flops and three
ties; a large one holds 24 AND2, 24 OR2, 12 NAND2, 12 NOR2 and 30 other gates
(the plan, Spare cells). The ECO of release 1.2 used 45 of the top's spares (3
flip-flops and 42 gates, two of them buffers for hold), all of the tile's
remain free, and the picture ``doc/images/tdr_top_spares.png`` marks the free
spares red and the used ones green.

The next metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~

A later change is made the same way as ``ERROR`` bit 7, and needs no new base
layers while the spares can carry it:

1. Write the change as patches in a folder of ``eco/`` to copies of the RTL, the
   model, the bench and the cases (``eco/nonfinite/`` and ``eco/nonfinite.mk``
   show the form), and specify it in the interface document.
2. Synthesize the patched RTL with every cell but the spare types kept out
   (``make nonfinite-synth``), and take the changed registers' cones against
   the last signed-off top with ``scripts/eco_cones.py``. The script cuts each
   cone where it meets a net that the base already carries and fails if any
   output port changes.
3. Run ``eco/spare_eco.tcl`` on that database. It assigns each new flip-flop to
   the nearest free spare flip-flop of its clock and each gate to the nearest
   free spare of its type, rewires only pins, routes the touched nets again,
   mends hold misses at the patch's endpoints with spare buffers, and fails if
   a cell was added, moved, removed or resized.
4. Give the ECO its own sign-off configuration with a ``[frozen]`` table that
   keeps base layers, pins, outline and ports, and its own constraints for any
   spare flip-flop that a crossing now uses (``signoff/tdr_top_nonfinite.toml``).

A change that needs more than a cluster holds of one type takes spares from the
next clusters, which costs wire. Spares of the tile are reached the same way on
the tile's database, and a tile ECO changes all twelve instances.

Release 1.3: the pairing deadlock mended
----------------------------------------

Releases 1.0, 1.1 and 1.2 can deadlock with a group that keeps the contract: a
group that pairs halves with 40 places could be filled by one ring's halves
while the half it waited for was held on the other ring, when the flits after
it had an empty other half, or one that left its ring before the held half's
place. Release 1.3 mends it in the controller and the stops, and the interface
document states the mechanism (Descriptor format; contract rule 4). At the
ports:

- Both halves of every flit leave the controller in the same cycle, an empty
  half as a placeholder, so a flit with an empty half now waits while the other
  ring's output is held up.
- A flit whose half leaves its ring before a stop that its other half names
  waits at the controller, after an earlier flit that named that stop on both
  rings, for a fence to go round both rings: at least 24 cycles with the rings
  free, longer behind a slow group. Flits with the same masks never wait for
  each other, and a workload whose flits name each stop on one ring only never
  sends a fence.
- ``OP_COUNT`` counts halves as before, not placeholders or fences.

Release 1.3 also times ``scan_en`` in shift mode (Scan). The 1.0 GHz grade's
hand-off is built as in release 1.2 (``make handoff HANDOFF_FROM=nonfinite``),
on the mended base, with the recovery and the ECO of ``ERROR`` bit 7 made again
on it (``runs/release_1_3.rst``). The figures in the other sections are from
the runs that they name, earlier than release 1.3, unless they say otherwise.
The 1.2 GHz grade's closed levels were signed off at release 1.3, its
recovered top was not (1.2 GHz grade).

Release 1.4: groups that use their operands in program order
------------------------------------------------------------

Release 1.3 can still deadlock with a group that keeps the contract, has 40
places and uses its operands in the order of its program. Such a group may wait
for a half that came alone on one ring while the flits after it bring it halves
on the other ring and leave the first ring before its stop, so they hold no
place behind the awaited half. Release 1.4 mends it in the controller. The
stops, and so the tiles, are unchanged. At the ports:

- The controller keeps, for each ring, the stops that its halves have named
  since the last fence. A flit that names a stop on one ring, while its half on
  the other ring leaves that ring before the stop, waits for a fence if the
  other ring's halves named the stop. In release 1.3 only a stop that one flit
  named on both rings counted.
- While the fence is out, such flits go within a budget for the stop and then
  one cycle after a pad each. A pad is a placeholder on both rings, with mask 0
  and the flit's own tag fields, and reaches both ring ends. ``OP_COUNT``
  counts neither pads nor fences. Release 1.5 sends fewer pads (below).
- A workload that keeps the split of stops between the rings fixed never waits
  and runs at the full rate.
- Contract rule 4 now names any group that waits for one particular half,
  whether both halves of a flit or the next half of its program. The 40 places
  are unchanged.

Both grades were laid out again and signed off from fresh clones
(``runs/release_1_4.rst``). The 1.0 GHz grade's hand-off is built as before,
with the recovery and the ECO of ``ERROR`` bit 7 made again on the new base. The
recovery now reads the global buffer's outputs against 30 ps more budget
(``constraints/tdr_top.recovery.sdc``), and the ECO puts a spare buffer in
front of its loads on a base net that it would otherwise leave over the slew
limit (one such net, at ``spare_c6_bufx2_0``). The pins, the outline and the
timing budgets are release 1.3's.

Release 1.5: the rate of a stop move
------------------------------------

In release 1.4 a stop that moves onto the ring that reaches it sooner costs up
to 23 flit slots, more than the interface allows, because the flits exposed at
the moved stop follow pads once its budget is spent, while the fence is out.
Release 1.5 changes only the controller. At the ports:

- While the fence is out, a flit that names a fenced stop on the other ring goes
  while either of two bounds for that stop allows it: the halves sent to the
  stop since the fence, where the other ring had not named it before, or the
  budget of exposed flits less pads. Beyond both it goes one cycle after a pad,
  and this applies to flits that are not exposed as well (interface, Descriptor
  format).
- A move loses at most 11 flit slots, or 22 - 4 x d for a stop d stops from the
  start of the ring that it moves onto where that is more (interface, Group
  ports). ``make stop-moves`` measures release 1.3's costs, and one flit slot
  for the fence at stops 5 and 6.
- Pads go only at a stop that both rings named before the fence, or once 38
  halves have gone to a stop while a slow group keeps the fence out. Contract
  rule 4 and its 40 places are unchanged.

The repository holds release 1.5's controller. Both grades' tops were laid out
again from it and every level was signed off (``runs/release_1_5.rst``); the
hand-offs are built as before (``make handoff HANDOFF_FROM=nonfinite`` and
``make handoff GRADE=1g2 HANDOFF_FROM=eco``). In the 1.2 GHz grade the routed
top gives the registers behind the global buffer's inputs lower-threshold cells
and fewer hold buffers, and its recovery reads those inputs with 15 ps more
budget; neither changes a port or a budget. The tiles, pins, outline and timing
budgets are release 1.4's.

1.2 GHz grade
-------------

The 1.2 GHz grade is the same block for a chip whose core clock runs at 833 ps.
It drops into the same slot: outline, pins, bump list, power grid, tile places,
scan chains and the behavior at every port in every cycle are those of the
1.0 GHz grade of the same release without ``ERROR`` bit 7, which the grade does
not have, so the sections above hold for it except where this section says
otherwise. The signed-off grade is release 1.5, built from a fresh clone with
the steps of ``make signoff GRADE=1g2 SIGNOFF_FLAGS=--record``, its top built
again after the change to its routed ECO and recovery (``runs/release_1_5.rst``),
whose four whole sign-off runs passed, and so did flat timing across both
levels. The README gives its figures. The figures in this section come from the
release run of version 1.1, the clean-checkout ``make signoff GRADE=1g2
SIGNOFF_FLAGS=--release`` of commit ``4245e9f`` (``runs/release_1g2.rst``,
Release 1.1, second run), called the *grade run* below, unless they say
otherwise. Release 1.1 has the deadlock that releases 1.3 and 1.4 mend.

Views
~~~~~

The grade has its own views, built with ``GRADE=1g2`` into ``build/1g2`` and
collected by ``make handoff GRADE=1g2 HANDOFF_FROM=eco`` into
``build/1g2/handoff`` under the same names as the 1.0 GHz grade's. They must not
be mixed with the 1.0 GHz grade's: the tile views of one grade hold that grade's
tile, and each top's views and GDS carry its own grade's tiles.

============================ ================================ ===============================
Item                         1.0 GHz grade                    1.2 GHz grade
============================ ================================ ===============================
sign-off configurations      ``signoff/tdr_tile*.toml``,      ``signoff/tdr_tile_1g2*.toml``,
                             ``signoff/tdr_top*.toml``        ``signoff/tdr_top_1g2*.toml``
constraints                  ``constraints/tdr_*.func.sdc``,  ``constraints/tdr_*_1g2.func.sdc``,
                             ``.shift.sdc``                   ``_1g2.shift.sdc``
build and hand-off           ``build/``, ``build/handoff``    ``build/1g2/``,
                                                              ``build/1g2/handoff``
picture                      ``doc/images/tdr_top_*.png``     ``doc/images/tdr_top_1g2_*.png``
============================ ================================ ===============================

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the block's registers, as
above, and keep the global buffer's and the groups' share of the cycle.

=========================================== =============== ============== ======
Ports                                       Clock           Input, output  Mode
=========================================== =============== ============== ======
``gb_*``                                    ``clk``         542 ps         func
``grp_*``                                   ``clk``         334 ps         func
``cfg_*``                                   ``reg_clk``     2000 ps        func
``scan_in[50:0]``, ``scan_out[50:0]``       ``clk``         250 ps         func
``scan_en``                                 ``clk``         held at 0      func
``scan_in[51]``, ``scan_out[51]``           ``reg_clk``     2000 ps        func
every port but the resets                   either          5000 ps        shift
``rst_n``, ``reg_rst_n``                    its own         asynchronous   both
=========================================== =============== ============== ======

Each reset pin and each register-port crossing is bounded by one core period,
833 ps. In the top's sign-off of the grade run the worst global-buffer input
kept +6.4 ps of setup at SS (``gb_op_data[24]`` into
``u_ctrl.u_op_skid.skid_data[24]``) and +0.3 ps of hold at FF
(``gb_desc_data[4]``), and the recovered top +5.8 ps and +0.4 ps at the same
ports, so the chip must deliver the budgets exactly as stated, above all the
minimum input delay of 0 at FF.

Clocks
~~~~~~

Mean arrival at the tiles' registers and at the controller's, from the clock
pin (checks of the grade run, ``make top-clock-report GRADE=1g2``, and the same
report on the recovered levels, ``make eco-clock-report GRADE=1g2``):

====== ================ ================== ======================== ==============
Corner Tile clock pins  Tiles' registers   Controller's registers   Tile pins'
       (spread)         (mean)             against the tiles'       spread limit
====== ================ ================== ======================== ==============
SS     2.5 ps           463.7 ps           7.7 ps earlier           10 ps
TT     2.9 ps           332.3 ps           9.2 ps earlier           10 ps
FF     3.5 ps           258.6 ps           8.4 ps earlier           10 ps
====== ================ ================== ======================== ==============

The recovered levels read the same within 0.3 ps (pins 2.7, 2.8 and 3.4 ps
apart; the controller 7.4, 9.2 and 8.4 ps earlier). The controller's registers
stay within the 30 ps that the plan allows. The routed top changes the
threshold of three of the controller's own tree buffers so that its registers
meet the tiles' where flat timing and the top's own sign-off read the
global-buffer ports most alike (``runs/grade_1g2.rst``, Controller against the
tiles on the routed wires); the tiles' means above come from each tile's clock
pin plus the insertion that its view gives, which is one figure for all of a
tile's registers.

Timing
~~~~~~

The top's own sign-off counts the port budgets from a register at the mean
arrival of the controller's registers, the block's only registers at that
level; flat timing of both levels counts them from a register at the mean
arrival of all the block's registers, most of them inside the tiles. In the
grade run flat timing passed in both modes at SS and FF: closed, setup +2.4 ps
and hold +5.2 ps at SS, hold +7.5 ps at FF; recovered, +2.7 ps, +7.3 ps and
+8.8 ps. The two readings of a port differ: measured on one build of the top,
flat timing read every global-buffer input 3.9 ps shorter of setup than the top
alone, and the outputs 11.5 to 34.0 ps shorter, since an output's launching
register shares less of the controller's tree with flat timing's reference,
and clock reconvergence credits only the shared part. The routed top therefore
closes these ports against budgets lengthened by those amounts, and meets the
budgets as stated in both readings. The chip may take the budgets from either
reference; the margin left in each is a few picoseconds (Port budgets).

Power
~~~~~

The grade keeps the 1.0 GHz grade's bumps and grid. In the grade run the static
drop of the closed tile was 0.36% from its M6 pins (limit 1%) and that of the
closed top 1.41% from the bumps with each tile's power (limit 2%); recovered,
0.36% and 1.41%. One closed ring drew 192.6 mW at TT on the top bench's
sustained workload (top sign-off), and the recovered one 191.5 mW, about 1.2
times the 1.0 GHz grade's, so eight rings draw about 1.53 W on that workload.

Leakage
~~~~~~~

Standard-cell leakage at TT of the whole ring, twelve tiles and the top's own
cells, was 0.3338 mW closed and 0.1605 mW recovered (``make vt-mix`` and
``make eco-record`` with ``GRADE=1g2`` in the grade run), against 0.2395 and
0.1164 mW for the 1.0 GHz grade. Sign-off's power check of the recovered levels
read 0.0143 mW for the tile and 0.0122 mW for the top's own cells, against their
goal of 0.016 mW. The recovered design is the one to integrate.

Recovered design
~~~~~~~~~~~~~~~~

Both recovered levels passed their whole sign-off in the grade run, and
``make handoff GRADE=1g2 HANDOFF_FROM=eco`` collected them, 15 files a level
with a manifest, in ``build/1g2/handoff``. The tile's recovery reads its group
inputs against 393 ps and its group outputs against 421 ps instead of 384 ps,
because the routed top takes 58.9 and 86.2 ps between its ports and the tile's
pins, more than the 50 ps planned (``constraints/tdr_tile_1g2.recovery.sdc``);
the closed tile and its views keep 384 ps.
The top's recovery reads ``constraints/tdr_top_1g2.recovery.sdc``: 30 ps more
setup uncertainty at the tiles' clock pins, because the layout tool's
extraction read the reset wires across the top 28.5 ps faster than sign-off's,
and the global-buffer outputs 40 ps longer, so that it keeps the margin that
flat timing needs there. Both only restrain the recovery; the recovered top is
signed off against its functional constraints as stated above.
