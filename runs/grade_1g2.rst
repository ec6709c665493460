Closure of the 1.2 GHz grade
============================

The grade is the released block at 833 ps: the same RTL cycle for cycle, ports,
outline, pin plan, bump list, power grid and tile places, with its own limits
(``signoff/tdr_tile_1g2.limits.toml``, ``signoff/tdr_top_1g2.limits.toml``),
constraints (``constraints/tdr_*_1g2.*.sdc``) and build folders
(``build/1g2``). Every make target takes it with ``GRADE=1g2``. All runs here
used ``FLOW_THREADS=8`` for layout. Slack is in ps, setup at SS and hold at FF.
The class figures are ``make path-classes GRADE=1g2``, one session a corner with
the constraints read after the parasitics, as sign-off reads them. At the tree
stage (``4_cts``) the parasitics are placement estimates; at ``6_final`` they
are the flow's extraction.

Budgets of the tile
-------------------

The tile's group budget is the top's 334 ps plus the top's own 50 ps of port
buffer, wire and skew, 384 ps. The ring, return and status budget comes from
the links of the released top, measured by ``scripts/link_delays.tcl``
(``make top-link-delays``) on its routed database with the tile's views:

========= ======= =========================== ==========================
Links     Count   Longest at SS               Least hold slack at FF
========= ======= =========================== ==========================
CW        1,640   54.0 ps                     29.2 ps
CCW       1,640   42.4 ps                     31.6 ps
return    1,596   115.8 ps                    27.7 ps
status    180     112.6 ps                    64.5 ps
========= ======= =========================== ==========================

On the grade's own routed top (the closed top of ``runs/release_1g2.rst``, same
build) the same measurement gave 81.7, 119.0, 123.2 and 142.1 ps at SS for the
four kinds, the last two including the controller's logic behind stop 11, with
at least 190.3 ps of setup and 25.9 ps of hold left on every link.

At a tile budget of B, each stop keeps 833 - B - 30 ps inside, and a link between
two stops has 2B - 833 + 30 ps. At 480 ps that is 323 ps inside and 157 ps for
the link, against the longest of 116 ps. The tile's scan ports keep half the
period, 416 ps. At the top, a core scan chain's wire from the west edge to the
farthest stop took 260 ps at placement, so the top's core scan ports get 250 ps
outside in functional mode (they carry nothing in that mode) and 5 ns in shift
as before.

Tile
----

The tile met 833 ps with the 1.0 GHz grade's settings and needed no change.
Synthesis gave 21,662 cells (21,264 at 1.0 GHz). The placed trial's timing
report read +14.7 ps at SS, and the routed tile +15.6 ps and +12.1 ps hold in
the flow. Its whole sign-off (``signoff/tdr_tile_1g2.toml``) passed every check
but ``record``, which had no row for the new configuration yet: setup +20.5 ps,
hold +11.4 ps, IR drop 0.36%, leakage 0.0311 mW at TT (0.0215 mW at 1.0 GHz).

========================= ============== ============= =============================
Class at the tree stage   Setup SS       Hold FF       Worst endpoint
========================= ============== ============= =============================
return-hop adder          +27.4          +8.1          ``u_return.out_data[63]``
inject and accumulate     +21.6          +8.4          ``u_inject`` lane 1 shift
operand path              +0.2           +8.4          ``u_cw.u_input.out_data[79]``
ring inputs               +61.1          +8.1          ``cw_in_data[44]``
ring outputs              +77.3          +34.6         ``ccw_out_tag[4]``
group inputs              +25.7          +8.4          ``grp_eject_ready``
group outputs             +98.9          +55.9         ``grp_eject_data[119]``
========================= ============== ============= =============================

Every tile class closed by threshold and size alone, through the flow's own
repair: the operand path's +0.2 ps at the tree stage is ``cw_out_ready`` into
the input skid buffer, which routing left at +15 ps.

Placed trial of the top
-----------------------

The top was placed and its tree built at 833 ps with the 1.0 GHz grade's
settings on the grade's routed tile. Ideal clocks after placement read
-112.4 ps on the core scan outputs (budget 416 ps then) and -51.4 ps on
``gb_drain_ready``. With the tree:

=============================== ============= ============= =============== ============================
Class at the tree stage         Setup SS      Hold FF       Closed by       Worst endpoint
=============================== ============= ============= =============== ============================
operand inputs ``gb_op_*``      +0.5          -27.1         structure, size ``u_op_skid.skid_data``
descriptor inputs ``gb_desc_*`` -12.3         -8.9          structure, size ``u_desc_skid.out_data``
``gb_drain_ready``              -99.7         -5.1          structure       ``u_drain_buffer.waiting[4]``
drain outputs                   -61.9         +17.1         structure, size ``gb_drain_data[97]``
controller into stop 0          +276.3        +53.5         --              ``u_injector.cw_out_data``
controller into stop 11         +297.0        +63.3         --              ``u_injector.ccw_out_data``
stops into the controller       +362.1        +21.8         --              ``u_slot_table.held``
ring links                      +229.7        +58.7         --              stop 6 to stop 5
reset tree                      -21.6         +258.8        placement       ``g_stop[3].u_tile/rst_n``
group inputs                    +60.6         -5.0          size            ``grp_inject_data``
group outputs                   +46.5         +61.3         --              ``grp_eject_data``
controller, internal            -69.6         -13.1         structure       ``read_ptr`` to drain data
=============================== ============= ============= =============== ============================

The controller's fan-out into both directions, the stops' return into it and
the ring links have hundreds of picoseconds in hand: at 833 ps they are one
register and a wire each. The reset tree's miss is one stop's reset register
placed far from its tile; routing brought it to +142 ps. The global-buffer
classes are the grade's real problem, as the plan expected.

Global-buffer inputs
--------------------

The port budgets count from the reference pin at the mean clock arrival, and
the 5% derates on both clock paths take about 55 ps of setup at SS and 27 ps
of hold at FF from every input path. At 833 ps an input keeps about 165 ps for
its cells and wire at SS and needs about 54 ps of them at FF. A path of cells
is about 2.1 times as slow at SS as at FF, so the window is about 20 ps at FF,
and only for an endpoint whose shortest and longest paths are the same.

``gb_drain_ready`` opened 136 register enables through a tree and also drove the
queue count. The grade's drain buffer (``rtl/1g2/tdr_drain_buffer.sv``) loads
the flit and tag registers through nine clock gates of 16 registers each, which
the port's ready opens, and forms the queue count both ways ahead of the ready.
One gate for all 137 registers moved the miss to the gate's enable (-41.5 ps),
since the gate sits 100 ps up the tree and its setup is 71 ps; nine small gates
sit close to their registers. ``make drain-equivalence`` proves by k-induction
(depth 6, 148 s) that the grade's drain buffer drives every output as the
1.0 GHz grade's does in every cycle after reset, from a shared start state;
``make drain-equivalence-broken`` finds the counterexample to a copy whose gates
open only in reset. A first version with the reset in the gates' enable failed
that proof: it loaded the port registers at a reset's first edge while the port
stalled, so it was changed.

The operand and descriptor inputs feed a skid register directly and an output
register through a second select, and synthesis shares the first select
between them. Hold buffers for the skid register landed on that shared
segment: on ``gb_op_data[30]`` three of them took 82 ps of setup at SS from the
output register (-20.8 ps). Writing the output register's select in another
order left the netlist unchanged, so the fix went into the flow: the grade's
repair after the tree (``flow/tdr_top_1g2/post_cts.tcl``) leaves the 303 nets
behind the input buffers alone, so that hold is mended on each register's own
branch, and makes the shared gate SLVT for the output register's setup.

The flow also read the port budgets against a reference pin that it had chosen
without parasitics, and, in the routed ECO, with the layout tool's joint-input
delay, which sign-off's timer does not have. The grade reads its constraints
after the parasitics at the tree stage and again on the routed parasitics in
the ECO (``tools/top_route_eco_1g2.tcl``), with that delay off.

Runs of the top
---------------

=========================================== ======== ======== ======== ======== =========== ===========
Run                                         op setup op hold  desc     drain    drain ready ECO reading
                                                              setup,   outputs  setup, hold setup, hold
                                                              hold
=========================================== ======== ======== ======== ======== =========== ===========
1 1.0 GHz settings, tree stage              +0.5     -27.1    -12.3    -61.9    -99.7       --
                                                              -8.9              -5.1
2 one port gate, parasitics first, tree     +0.6     -9.9     -7.6     -23.6    -41.5       --
                                                              -3.8              -22.5
3 nine port gates, routed                   -4.5     -0.5     -7.2     +27.3    -4.5        -0.2
                                                              +6.1              +3.8        -3.4
4 hold margins 5 ps, routed                 -20.7    +3.6     -19.4    +18.0    -25.2       -20.4
                                                              +3.9              +5.7        +1.5
6 input buffer nets left alone, routed      -6.2     -8.5     -5.5     --       -3.1        -0.3
                                                              -1.2              -8.6        -24.6
7 ECO reads constraints on routed wires     -2.0     -9.0     -1.2     --       --          -1.8
                                                              -3.0                          -10.1
8 ECO margins 5 ps                          -3.5     -9.2     -2.8     --       -1.3        -1.8
                                                              -4.0                          -10.1
10 reset left out of the gates, SLVT gate   +1.2     -3.1     +0.3     +11.5    +3.7        +0.03
                                                              -6.9              -8.7        -27.9
11 ECO timer without joint-input delay      +6.4     -2.8     +6.1     +23.2    +8.7        +1.05
                                                              -5.8              -8.4        -27.95
14 hold repair at the D pins                -4.8     met      met      --       -2.0        -9.7
                                                                                met         -1.3
15 the same, undone where setup falls       met      met      met      --       met         -0.1
                                                                                -4.5        -16.5
=========================================== ======== ======== ======== ======== =========== ===========

Run 5 (the output register's select reordered in the RTL) gave the same
netlist as run 4 and was withdrawn; run 9 was stopped when the proof found the
reset in the gates' enable; runs 12 and 13 (exact extraction in the ECO, and the
layout tool's own hold repair after it) changed nothing: the repair found 46
endpoints short of hold and added no buffer. A dash is a class with no failing
endpoint at that corner, "met" a class with none failing. The hold columns are
at FF; "ECO reading" is the layout tool's own reading at the end of the routed
ECO, with both corners in one session, whose hold is the worst of SS and FF.

Hold at SS
----------

The ECO's hold reading stayed near -28 ps while the classes at FF read -8 ps,
because sign-off checks hold at SS too, and there the port paths are shortest
against the clock: at SS the derates take about 48 ps from hold, at FF 27 ps.
In run 11, ``u_ctrl.u_drain_buffer.waiting[2]`` read -22.8 ps of hold at SS and
-8.4 ps at FF, with +41.9 ps of setup at SS, and 10 more registers of the drain
queue, the descriptor skid buffer and the slot table were short at SS.

The grade's routed ECO therefore ends with a hold repair of its own
(``flow/tdr_top_1g2/hold_eco.tcl``): an exact extraction, the constraints read
after it, and a buffer a round for each register short of hold at either
corner, placed on its shortest path where the setup slack through that pin
allows it and taken out again where setup would fall below 3 ps. Only the new
buffers are placed, the other cells locked, and only their nets routed again.
Placed before the D pin alone (run 15), the buffers left the queue pointers
short: their setup comes from their own increment, so a buffer at the D pin
costs both paths. Placing them earlier on the port's branch is run 16.

The top's cells
---------------

The released top synthesized to 9,181 cells and placed 22,629 (``make
cell-origins`` on the closed database of the 1.0 GHz release run, by the names
that each repair gives its cells):

=================== ======== =================
Origin              1.0 GHz  1.2 GHz, run 3
=================== ======== =================
synthesized         9,184    9,025
port buffers        3,904    3,904
hold buffers        8,355    5,383
slew repair         623      682
clock tree          415      398
ties and remaps     148      169
total               22,629   19,561
=================== ======== =================

Nearly all hold buffers sit on the 2,028 input ports, whose minimum budget of 0
stands against a tree of about 250 ps at FF, and on the group ports into the
tiles. The grade needs fewer: its port registers are clocked closer to the
reference, and low-threshold gates on the input paths are faster at FF too.

Controller against the tiles on the routed wires
------------------------------------------------

The grade's first clean-checkout run (``runs/release_1g2.rst``) closed the top
with +1.9 ps of setup and +0.5 ps of hold, but flat timing missed the
global-buffer ports by -27.6 ps of setup and -18.8 ps of hold at SS, and the
recovered top missed setup by -33.5 ps at ``grp_eject_ready``. Both come from
one cause in the clock report of that run: the controller's registers saw the
clock 21.8 ps after the tiles' registers at SS and 0.7 ps after at FF. The tree
builder had balanced them within 0.5 ps on placement estimates, and the routed
wires to the tile pins came out about 50 ps shorter. The top's port budgets
count from a register at the controller's mean arrival, flat timing's from one
at the mean of all the block's registers, which are nearly all in the tiles.

The grade's routed ECO (``tools/top_route_eco_1g2.tcl``) now runs
``flow/tdr_top_1g2/clock_balance.tcl`` after the trim of the tile pins and
before the routed repairs. It changes the threshold of the controller's own
tree buffers that reach 100 registers or more (40 of them), which keeps their
footprint and wires, one buffer a round, judged by the gap between the
controller registers' mean arrival and the tiles' registers' (a tile's clock
pin plus the insertion of its view at that pin's slew), late at SS and early at
FF. Runs 17 to 19 are builds of the top from synthesis in this project's build
folders (``make top-final GRADE=1g2``), each followed by sign-off's ``slack``
check alone, ``make flat-timing GRADE=1g2`` and ``make top-clock-report
GRADE=1g2``; the tile was the same in all three.

==== =============================== ================ ================ ================== ==================
Run  Balance                         Clock report,    Top's own slack  Flat timing, func  Flat timing, func
                                     controller less  at SS: setup,    SS: setup, hold    FF; shift SS
                                     tiles SS, FF     hold (FF hold)
==== =============================== ================ ================ ================== ==================
rel  none (release_1g2)              +21.8, +0.7      +1.9, +3.3       -27.6 (42),        -0.0 hold; miss
                                                      (+0.5)           -18.8 (277)
17   zero at both corners; 2 swaps   +1.8, -5.5       +4.5, +0.6       -1.7 (1),          pass; hold -7.2
                                                      (+3.9; whole     -7.2 (22)
                                                      sign-off PASS)
18   SS to -3.7 ps; 3 swaps          -7.6, -8.4       +1.9, +2.1       -2.1 (17), +3.9    pass; pass
                                                      (+0.8)
19   SS to -0.1 ps; 3 swaps          -4.2, -7.4       +1.7, +2.1       -2.2 (2),          pass; hold -1.7
                                                      (-0.1, missed)    -1.7 (1)
==== =============================== ================ ================ ================== ==================

Slack in ps, failing endpoints in brackets. Run 17's swaps were
``clkbuf_3_0_0_clk`` to SLVT and ``clkbuf_leaf_3_clk`` to LVT; runs 18 and 19
added ``clkbuf_4_0__f_clk`` to SLVT, and run 19 took ``clkbuf_7_1__f_clk`` to
LVT instead of ``clkbuf_leaf_3_clk``.

Balanced to zero (run 17), flat timing still read the controller's reference
register 7.8 ps after the one that it chose among all registers (the early
clock arrivals of the two reference pins in the hold reports at SS, 436.1 and
428.3 ps), where the balance's own reading gave +6.0 ps: a tile's view gives one
insertion for all its registers, so it cannot place their mean more closely.
Flat timing then missed hold by 7.2 ps at the descriptor inputs, where the top's
own sign-off read +0.6 ps, and setup by 1.7 ps at ``gb_op_ready``, where it read
+49.4 ps; that output's two readings differ by more than the references do, and
this was not traced further. The inputs' setup and hold move with the reference
in opposite directions, so flat timing keeps both only while its reference sits
within a few ps of the top's. Run 18 aimed at the gap that gives the operand
inputs' setup (+4.5 ps) and the descriptor inputs' hold (+0.6 ps) equal room,
-1.9 ps, less run 17's 1.8 ps between the two readings, and came within 2.1 ps;
run 19 aimed at equal room in run 18's figures, but the top's own closure of
the same ports moved by about 2 ps, and both missed. Run 18's target is kept, the best of the three: flat timing
passes in shift mode and at FF, and misses setup by 2.1 ps at SS on 17 operand
inputs (``gb_op_data[21]`` to ``u_ctrl.u_op_skid.out_data[21]``), where the
top's own sign-off reads +1.9 ps. After the release run of 1.1 it was read
again port by port, and closed by budgets in the routed ECO and the recovery
rather than by the balance (Ports read flat and alone, below); the balance stays
at run 18's target.

Recovery of the group ports
---------------------------

The tile closes its group ports against 384 ps, the top's 334 ps plus the 50 ps
planned for the top's own port buffer, wire and skew. The recovery of the tile
trades slack for leakage down to its 15 ps margin, so it took
``grp_eject_ready`` down to that margin against 384 ps, and the recovered top
then missed there. ``make path-classes GRADE=1g2 PATH_CLASS_STAGE=6_final``
measures what the routed top really takes between its port and the tile's pin:
the tile's slack against 384 ps, plus 384 ps, less the top's slack at that tile
pin and its 334 ps.

=============================== ============ ============ ==============
Class at SS, closed levels      Tile slack   Top slack    Top's own part
=============================== ============ ============ ==============
group inputs, before balance    57.4         18.7         88.7
group inputs, run 17            57.4         39.9         67.5
group inputs, run 18            57.4         48.5         58.9
group outputs, run 17           98.5         72.6         75.9
group outputs, run 18           98.5         62.3         86.2
=============================== ============ ============ ==============

The grade's tile recovery (``tools/eco.mk``) reads
``constraints/tdr_tile_1g2.recovery.sdc``, which sources the tile's functional
constraints and sets the group inputs to 334 + 59 ps and the group outputs to
334 + 87 ps, run 18's figures rounded up. The closed tile keeps 384 ps; the
1.0 GHz grade's recovery reads its functional constraints as before.

A first trial, on run 17's closed levels in a scratch build folder, set the
budgets from run 17's figures (334 + 68 and 334 + 76 ps). The tile's recovery
then made 2,365 swaps and 110 resizes (0.025745 to 0.012439 mW at TT in the
layout tool), the top's 2,290 swaps and 74 resizes, and sign-off's ``slack``
check alone on the recovered top read setup +0.085 ps, on the reset of stop 5,
and hold +3.5 ps at FF, with the group ready inputs at +13.7 ps in ``make
path-classes``. Once run 18 replaced run 17, the budgets were measured again on
it, and the release run of 1.1 recovered with those (``runs/release_1g2.rst``,
Release 1.1).

Ports read flat and alone
-------------------------

The release run of 1.1 (``runs/release_1g2.rst``) left flat timing 2.1 ps short
of setup at SS on the closed levels and 1.7 ps on the recovered ones. Its
databases were read again with sign-off's timer and the layout tool, one corner
a session, in scratch sessions that are not part of the flow:

- The routed ECO's last reading is not sign-off's. On ``gb_op_data[21]`` into
  ``u_ctrl.u_op_skid.out_data[21]`` the ECO ended at +5.7 ps (its worst after
  the hold repair), the layout tool read +3.0 ps on the final extraction,
  sign-off's timer +2.9 ps on the same extraction and +1.9 ps on sign-off's. The
  two timers agree; the final extraction takes 2.7 ps and sign-off's 1.0 ps.
- Among the operand and descriptor inputs' endpoints, the least window between
  setup at SS and hold at either corner in the top's sign-off was 13.3 ps, and
  ``out_data[21]`` itself had 14.6 ps of hold at FF: there was room to move.
- Flat timing counts the budgets from a register inside a tile, and the top from
  one in the controller. Read port by port on run 22's closed levels (both on
  sign-off's parasitics at SS, the top alone with the tile's views), every input
  read 3.9 ps less setup and 1.9 ps more hold in flat timing, and the outputs
  read less setup by 11.5 ps (``gb_drain_data``, ``gb_desc_ready``), 25.6 ps
  (``gb_op_ready``, ``gb_drain_tag``) and 34.0 ps (``gb_drain_valid``), with
  hold 17 to 40 ps less. For an output the launching register shares more of the
  controller's tree with the top's reference than with flat timing's, and clock
  reconvergence credits only the shared part: in run 20's flat report the
  reference of ``gb_op_ready`` was a register behind a clock gate in stop 2
  whose clock shares two buffers with the port register's, for 15.5 ps of
  credit. That is the 51 ps that run 17 read at ``gb_op_ready``.
- On the recovered top the reset of stop 5 read +28.9 ps in the recovery's own
  session, +29.3 ps in sign-off's timer on the flow's extraction and +0.4 ps on
  sign-off's: 28.5 ps of extraction on eight repeater wires across the top, two
  of which carry 16% more capacitance in sign-off's extraction. The recovery had
  raised the repeaters from SLVT to RVT against its 10 ps margin.

Runs 20 to 23 rebuilt the top from placement on the release run's tile (the
same tile, byte for byte) in this project's build folder, each followed by
sign-off's ``slack`` check alone on the closed top, ``make flat-timing
GRADE=1g2``, the recovery (``make top-eco GRADE=1g2``), the ``slack`` check on
the recovered top and flat timing on the recovered levels. Setup is at SS; hold
is the worse of SS and FF unless marked.

==== ================================ ============= ============= ============= ==============
Run  Change                           Closed top    Closed flat   Recovered     Recovered flat
                                      setup, hold   setup, hold   top           setup, hold
==== ================================ ============= ============= ============= ==============
rel  (release run of 1.1)             +1.9, +0.8    -2.1, +3.8    +0.4, +2.0    -1.7, +3.9
20   routed ECO reads the operand and +7.1, -3.6    +2.2, -1.2    not timed     not timed
     descriptor inputs' setup budget  (SS, gb_desc
     7 ps longer                      _data[30])
21   the ECO's hold repair keeps      +5.3, +2.7    +1.4, +4.6    +3.3, +0.6    -1.2, +6.6
     10 ps, not 3; recovery reads the
     tiles' pins with 30 ps more
     setup uncertainty
22   inputs 10 ps longer; recovery    +1.7, +0.5    -2.0, +4.9    +4.7, -1.0    -4.4, +5.5
     reads the outputs 12 ps longer                               (FF)
23   the ECO reads every input 9 ps   +6.4, +0.3    +2.4, +5.2    +5.8, +0.4    +2.7, +7.3
     longer and each output by its
     flat shortfall plus 3 ps;
     recovery reads the outputs 40 ps
     longer
==== ================================ ============= ============= ============= ==============

In run 20 the descriptor skid register of ``gb_desc_data[30]`` read +3 ps of
hold in the ECO's hold repair, +1.5 ps on the final extraction and -3.6 ps at SS
in sign-off, which clocks it 5.1 ps later through a leaf buffer driving 69 fF;
its setup was 42 ps. With a 10 ps hold margin (run 21) the repair added 160
buffers and left 15 registers, whose shortest paths had no setup for one. In
run 21 the recovery first read the operand and descriptor inputs 7 ps longer
too, and the tiles' pins with 40 ps more uncertainty; that put their endpoints under its margin, where it lets an endpoint lose
at most 2.55 ps to rerouting, and ``out_data[155]`` lost 3.3 ps, which stopped
it. Without that, the recovered top missed flat timing where the recovery had
spent the outputs to its margin (``gb_drain_data[114]`` -0.6 ps) and where an
operand endpoint under its margin lost 2.6 ps to rerouting (``out_data[152]``,
-1.2 ps). Run 22 held only the operand and descriptor inputs, and
``gb_drain_ready`` then closed at +1.9 ps in the top and missed flat timing by
2.0 ps at ``u_drain_buffer.waiting[2]``; run 23 holds every input.

Run 23's settings are the grade's: ``constraints/tdr_top_1g2.route_eco.sdc``
(read by ``tools/top_route_eco_1g2.tcl`` and ``flow/tdr_top_1g2/hold_eco.tcl``),
the hold margin of 10 ps in ``flow/tdr_top_1g2/hold_eco.tcl``, and
``constraints/tdr_top_1g2.recovery.sdc`` for the top's recovery. Sign-off and
flat timing read the functional constraints as before. In run 23 the recovery
made 2,375 swaps and 137 resizes, 0.0272 to 0.0118 mW at TT in the layout tool
(0.0257 to 0.0104 mW in the release run of 1.1), and both flat runs passed in
both modes at both corners: closed +2.4 ps setup and +5.2 ps hold at SS, +7.5 ps
hold at FF; recovered +2.7 ps, +7.3 ps and +8.8 ps. The release run that follows
is recorded in ``runs/release_1g2.rst`` (Release 1.1, second run).
