Top layout to GDS
=================

The top (``tdr_top``: the controller, the reset tree and twelve ``tdr_tile``
instances) goes from its synthesized netlist to GDS in the stock flow, with our
own hooks for the floorplan, the scan chains, the clock tree and timing repair.
It reads the routed tile's abstract and its slow, typical and fast timing views,
and merges the routed tile's GDS. This record covers three runs on 8 threads.
The trial run (build folder ``top_back/run1``) went through a whole sign-off,
which found the two faults of the flow described below. A second trial
(``top_back/run2``) checked the floorplan fix alone, and the flow run
(``tdr_top``) is the database that went through the final sign-off.

Floorplan
---------

The tile is now 56.43 x 110.70 um, so the die grows to 405.54 x 245.16 um. The
channels come out at 4.91 to 5.35 um between the tiles of a row, 11.88 um
between the rows and 11.72 um at the east end, and the port strips at 4.86 um
(north) and 7.02 um (south). The controller's fence holds 9,294 cells at 31.8%
of its rows.

The core now stops one row short of the north and south edges of the die. In
the trial run the rows reached the die's edge, and the straps over the north
strip ended at the rail below the last one, so the last VSS rail of that strip
(y = 245.16 um) was fed only along its own length. Sign-off's drop analysis
found it:

::

  fail drop/VSS: 2.5293 % (at most 2), 17.7 mV at input779 (60.939, 245.16)

All 702 nodes over the limit lay on that rail. With the core one row in, every
rail of the strips meets its straps, and no supply wire reaches out of the die
any more (the trial run had M5 and M9 straps 9 to 23 nm past its edge).

======================= ======================= =======================
Static drop (sign-off)  Trial run               Second trial
======================= ======================= =======================
VDD                     0.59% (4.2 mV)          0.60% (4.2 mV)
VSS                     2.41% (16.9 mV)         0.78% (5.5 mV)
======================= ======================= =======================

Both columns use the bump model of the final configuration (16 um pads, 50 um
apart on each rail). With one feed point per bump, the trial run read 2.53% on
VSS.

Scan chains
-----------

The tiles bring chains 0 to 47, which the netlist already wires to the top's
ports. The top's own 4,155 scan flops form the other four, stitched by location
after global placement by ``flow/tdr_top/scan_stitch.tcl`` with the procedures
that ``flow/scan_chain.tcl`` holds for both levels. Each flop's clock domain is
found by tracing its clock pin back to a port. The controller's 4,086 core flops
are cut into three slices by height, and each slice climbs its west half and
comes back down its east half, so both ends of a chain lie by the scan ports on
the west edge. The 14 registers of the reset tree sit along the centre channel,
so they go into chain 49 at its turn, where the way out and back lies between
two flops. A chain that would end on a synchronizer's first stage ends one flop
earlier instead; none needed it in these runs.

===== ====== ======== ======= ==============================================
Chain Flops  Inverted Clock   Last flop
===== ====== ======== ======= ==============================================
0-47  1,344  as the   clk     the tile's own record (chains 4k to 4k+3 of
      or     tile's           stop k)
      1,345
48    1,367  yes      clk     ``u_ctrl.u_drain_buffer.arrived_data[120]``
49    1,367  yes      clk     ``u_ctrl.u_drain_buffer.arrived_data[45]``
50    1,366  no       clk     ``u_ctrl.u_injector.cw_out_tag[7]``
51    55     yes      reg_clk ``u_ctrl.u_cfg_port.cfg_rdata[1]``
===== ====== ======== ======= ==============================================

The top's chains take 7,583 um of wire by Manhattan distance. Stitching writes
all 52 chains, with the tiles' lengths and inversions, to ``scan_chains.tsv``.
``scan_en`` reaches its 4,196 pins (4,155 flops, 29 clock gates and the 12
tiles) through 114 buffers on up to 12 levels, with a fanout of 65 at most.

The shift simulation (``top-scan-shift``) runs the routed top with the tile's
routed netlist from an unknown state, both clocks at the shift rate and every
functional input open, and passed on all 52 chains:

::

  chain 48: length 1367, inverted 1, 1624 bits out as shifted in, 0 wrong
  chain 51: length 55, inverted 1, 2936 bits out as shifted in, 0 wrong
  SCAN PASS: 52 chains flushed

On a copy in which ``u_ctrl.u_drain_buffer.arrived_data[58]`` takes its scan
input from its own output (``top-scan-shift-broken``), it failed on that chain:

::

  chain 48: length 1367, inverted 1, 0 bits out as shifted in, 1624 wrong
  ERROR: scripts/top_scan_shift_tb.sv:110: SCAN FAIL: 1 of 52 chains

Clock tree
----------

The clock enters at the middle of the west edge. The tree builder takes the
same strong RVT buffers as the tile, the clock wires estimated on M5, a slew aim
of 60 ps and a skew limit of 10 ps, which it reports as beyond its reach for the
tree as a whole (it asks for about 80 ps) and so uses only to bound the spread.
It builds 412 buffers on up to 13 levels for ``clk`` and 4 for ``reg_clk``, and
reads the tiles' insertion delay from their views, so that it balances the
controller's flops to the tiles' flops rather than to the tiles' pins. The tiles
hang on three leaf nets in pairs of columns, and the tree leaves the four tiles
next to the controller about 10 to 20 ps early. ``flow/tdr_top/clock_trim.tcl``
then resizes the driver of an early leaf, or puts a buffer in front of it, until
each leaf lies within 3 ps of the latest at the slow corner. In the flow run it
resized two leaf drivers (BUFx12f to BUFx10) and brought the pins from 10.5 ps
to 7.6 ps apart by the placement estimate.

``top-clock-report`` (``scripts/clock_report.tcl``) measures both levels at
each corner on the extracted parasitics. A tile's registers are reached at its
pin's arrival plus the insertion delay that the tile's view gives at that pin's
slew. Arrivals are taken midway between early and late, as sign-off takes them.

=============================== ========== ========== ========== ========
Routed flow run                 SS         TT         FF         Limit
=============================== ========== ========== ========== ========
tile clock pins, spread         9.6 ps     4.8 ps     2.2 ps     10 ps
tiles' registers, mean          443.5 ps   323.5 ps   255.0 ps
controller's registers, mean    445.0 ps   322.4 ps   252.1 ps
controller minus tiles          +1.6 ps    -1.1 ps    -2.9 ps    30 ps
controller's registers, spread  37.8 ps    31.8 ps    30.7 ps
port registers from the mean    13.5 ps    11.0 ps    11.7 ps    30 ps
``reg_clk`` registers, spread   1.6 ps     1.6 ps     1.7 ps
=============================== ========== ========== ========== ========

The pins that come early have the sharper edges (34 ps against 44 ps at SS), and
the tiles' views give those a shorter insertion, so the tiles' registers lie
only 3.0 ps apart at SS. The tile alone reads 237.8 ps of mean insertion and
8.2 ps of spread at SS. The clock report was seen to fail with limits of 1 ps on
the pins and 5 ps on port skew.

Stages of the flow run
----------------------

Slack is in ps at SS against the 1.0 ns clock. Placement is timed with ideal
clocks; from the tree on, both corners count and hold is at its worst corner.
The flow repairs with 10 ps of hold margin and ``scan_en`` free, so the shift
paths get hold repair. The figures are the flow's own, except the last two rows.

====================== ======= ====== ======= =============== ========== ============
Stage                  WNS     TNS    Hold    Overflow        Router DRC Top's cells
====================== ======= ====== ======= =============== ========== ============
placement, repaired    +3.6    0      +6.2    --              --         13,584
clock tree, repaired   -55.8   -561   -11.0   --              --         --
global route           +14.2   0      --      0 (53,717 at    --         --
                                              first, 5
                                              passes)
detailed route         --      --     --      --              0          --
final                  +24.7   0      --      --              0          21,076
routed, extracted SS   +21.1   0      +2.4    --              --         --
routed, extracted FF   +143.4  0      +5.6    --              --         --
====================== ======= ====== ======= =============== ========== ============

The last two rows are ``top-routed-timing`` on the flow's extracted parasitics in
functional mode. Shift has +456.6 ps of setup at SS and the same hold. The
misses after the tree are gone after the repair at global route. Routing took
218,115 um of wire on M2 to M7, and the flow from synthesis to GDS took 3 min
35 s, of which the detailed route took 10 s.

Hold repair put in 3,734 buffers after the tree and 3,170 at global route, and
they are a third of the top's 21,076 cells (taps and fillers aside). In the trial
run, 2,259 of the hold fixes ended at a scan input and 838 at a data input. The
chains are stitched by place, not by the clock tree, and the controller's
registers lie 38 ps apart at SS, so many links between neighbours in a chain
need a buffer or two. The cells are 91.7% RVT, 3.3% LVT and 5.0% SLVT.

What was not run
----------------

The crosstalk repair of the layout tool is off for the top, since no limit asks
for it; it was not tried on. Stitching the chains along the clock tree, which
would save many of the hold buffers, was not tried. The shift simulation runs
without delays and with every cell as its RVT twin, so it checks the chains'
connections and order, not their timing, which sign-off's shift mode covers. No
capture test or ATPG was run at the top. Flat timing across both levels was not
run in this record.

Rebuild on the corrected tile, routed ECO and trunk trim
---------------------------------------------------------

The tile with a tie cell for each constant output gave new views, and the top
was laid out again on them. The flow's final report then missed setup by
4.7 ps at SS, from ``gb_op_data[153]`` into the operand skid buffer, a path that
carried three hold buffers, and hold by 1.6 ps at ``gb_drain_ready`` (read at
SS). These port paths sit between the 650 ps outside budget and a zero hold
budget, both counted from the mean clock arrival at the end of a tree of about
500 ps, and the 5% derates on that unshared tree take about 55 ps off each side.

The route stage now ends with a timing ECO (see the tools page). It saves the
routed database as ``5_2_route_pre_eco`` first. The tile clock pins also spread
over 17.1 ps at SS on the routed wires (20.3 ps with sign-off's parasitics), the
stops by the controller (0 and 11) late at 223.6 ps and stops 5 and 6 early at
206.6 ps, while the trim after the tree had left them within 3 ps by placement
estimates. The same trim now runs again at the start of the ECO on extracted
wires. Its first version read the extraction without annotating the timer
(31,677 unannotated drivers), trimmed by arrivals without wire and left
22.8 ps; reading the extraction back from SPEF mended that.

=============================== ============= ============= =========== ============= =============
Run                             ECO in,       ECO out,      flow final, sign-off,     tile clock
                                setup / hold  setup / hold  setup       setup / hold  pins at SS
=============================== ============= ============= =========== ============= =============
no ECO                          --            --            -4.7        --            --
ECO, margins 5 and 5 ps         -1.2 / -12.9  +6.1 / +7.4   +0.8        -3.5 / --     --
ECO, margins 15 and 5 ps        +40.1 / -12.2 +17.3 / +5.0  +12.7       +19.7 / +5.8  17.1 ps
trim on routed wires, then ECO  +12.7 / +6.1  +17.6 / +6.1  +17.6       +22.1 / +5.8  4.4 ps
=============================== ============= ============= =========== ============= =============

Slack is in ps; the ECO columns are the router's own reading.

The sign-off column is ``signoff run --only slack,electrical`` (with ``clocks``
in the last row) on each layout. The margin-5 run missed at five global-buffer
input paths, ``gb_op_data[172]`` the worst. The last row's trim put in three
buffers and resized three leaf drivers, and the clock report then gave the tile
clock pins within 4.4 ps at SS, 4.9 at TT and 6.9 at FF, with the controller's
registers 5.5 ps early on the tiles' at SS (limit 30 ps) and the port registers
within 16.2 ps of the mean::

  clock-report tdr_top slow clk block pins 12 spread 4.4 ps (limit 10), block registers mean 439.0 ps, own registers -5.5 ps from them (limit 30)
  clock-report tdr_top slow clk port registers 792, farthest 16.2 ps from the mean (limit 30) at u_ctrl.u_desc_skid.skid_data[13]$_DFFE_PP_/CLK

Each stage's stamp now also covers the hook scripts. Before, a changed trim did
not rerun the tree, because placement came out the same and the stamp looked
only at the database before it.

With the ECO's setup margin raised to 40 ps, for the flat-timing miss at the
``gb_drain_data`` outputs (record ``flat_timing``), the ECO took setup from
+12.7 to +21.2 ps by its own reading, where the port paths stop it, and the flow's
final report read +21.2 ps. The trim is unchanged, and the clock report gave
4.4 ps at SS, 4.8 at TT and 6.9 at FF across the tile clock pins, with the
controller's registers 5.4 ps early at SS. The top's own cells are now 5.9%
SLVT and 89.4% RVT, against 4.1% and 91.1% at a margin of 15 ps.
