Clean-checkout sign-off
=======================

``make signoff FLOW_THREADS=8`` ran once on a fresh clone of commit ``7451dc7``
with an empty build folder, from synthesis of both levels to their whole
sign-off runs and the project's own checks. It started at 07:49:49 and stopped
at 09:03:17 (4,408 s), when the clock report failed. The checks that make had
not reached were then run in the same build folder with ``make -k flat-timing
tile-floorplan-check top-floorplan-check top-bumps-check mutant-proof``
(96 s). This ``make signoff`` did not yet include the leakage recovery, which
was added after the run.

Two earlier starts stopped and were not counted. The first was stopped by hand
once the tile's routed ECO was found to extract without the platform's rules.
The second built both levels and passed the tile's sign-off, but the top's views
waited for only two of the tile's three views, so the typical one was missing;
it also failed the top's record check, since the committed figures predated
the rebuilt tile (cell area 3.4% off). Both causes were fixed before this run.

Results
-------

======================== =================================================== ======
Step                     Result                                              Pass
======================== =================================================== ======
tile sign-off            SIGNOFF PASS, 28 checks; setup +14.7 ps SS, hold     yes
                         +10.8 ps FF, IR 0.45%, die 6,237.8 um2
top sign-off             SIGNOFF PASS, 30 checks; setup +18.5 ps SS, hold     yes
                         +9.1 ps FF, die 98,991 um2, record compared
scan shift               4 tile chains and 52 top chains flushed              yes
reset check              6 runs, RTL, synthesized and routed, both levels     yes
Vt mix                   tile 4.8% SLVT, 80.3% RVT, 0.0188 mW at TT; top      yes
                         3.3% SLVT, 93.1% RVT, 0.0134 mW; all 0.2393 mW
floorplan figures        tile 60.7% at the floorplan; channels 4.698 to       yes
                         11.880 um
clock report             tile clock pins 1.8 ps apart at SS, 12.2 ps at TT,   no
                         16.4 ps at FF (limit 10)
flat timing              setup +0.2 ps at SS, hold +9.0 ps at FF, both modes  yes
floorplan checks         tile and top, aspects 1.778 and 1.802                yes
bump list                committed list equals a fresh one                    yes
mutant proof             PASS by k-induction at depth 6, 23 s                 yes
======================== =================================================== ======

The clock report's miss is listed in ``signoff/pending``. The top's routed trim
brings the twelve tile clock pins to one arrival at SS, 233.3 to 235.1 ps, with
one trim buffer and two resized drivers (``5_2_route.log``). Those cells scale
differently from the rest of the trunk, so the pins spread again at the faster
corners. Sign-off's clocks check, which bounds skew at the port registers,
passed, and flat timing, which sees the spread on every link, met hold by
9.0 ps at FF. The report also put the controller's registers 20.7 ps ahead of
the tiles' at SS (limit 30), against 0.6 ps on the first top of this outline,
which leaves flat timing 0.2 ps of setup on the global-buffer inputs
(``gb_desc_data[28]`` to ``u_ctrl.u_desc_skid.out_data[28]``).

Not run in this run: the leakage recovery and its sign-off, the release bars
(``--release``), and DRC on the whole die (the deck samples windows).

Tile clock pins at every corner
-------------------------------

We read the routed trunk of this run's top to see why the tile clock pins part
at TT and FF. The twelve pins hang in three groups of four, each behind its own
leaf. Stops 0, 1, 10 and 11, next to the controller, sit behind
``clkbuf_2_0__f_clk`` at x = 86 um, ``clkbuf_leaf_0_clk`` and a trim buffer.
Stops 2, 3, 8 and 9 and stops 4 to 7 share ``clkbuf_2_1__f_clk`` at x = 261 um,
which is reached over 129 um of M6, and the far group's leaf is another 88 um
east on a net that runs on to the east registers. On this run's extraction the
far group gets 52.0 ps of its 235.0 ps at SS from wire and the near group
32.6 ps of its 233.2 ps. At FF the wire still takes 47.4 and 29.0 ps, since one
extraction serves every corner, while the buffers' share falls from 183.0 to
91.9 ps and from 200.6 to 94.2 ps. The trim had matched the groups at SS with
one more buffer stage on the near group, so at FF the far group came 16 ps late.

Any cell the trim can change moves a group's arrival at FF by only part of its
move at SS. On the pre-ECO database of this run, each change of more than 2 ps
that we tried moved FF by 0.36 to 0.5 of the SS move for an RVT buffer of
another size, and by about 0.3 for an RVT buffer swapped to SLVT. By those
ratios, RVT cells alone can bring that database no lower than about 9.4 ps at
the worse corner. A repeater halfway to the far leaf, tried on the same
database, only added buffer delay, since most of that wire's delay comes from
the east registers' branch beyond the leaf.

The trim (``flow/tdr_top/clock_trim.tcl``, after the tree and again on the
routed wires) now judges every step by the worse of two spreads: that of the
late arrivals, which the slow scene sets, and that of the early ones, which the
fast scene sets. For each group it tries every size of BUFx2 to BUFx12f in RVT,
LVT and SLVT on the buffers that drive that group alone, a new trim buffer of
each of those cells, and taking out one that the trim put in before. It keeps
the move that lowers the worse spread most, or else the best pair of moves on
two groups, and breaks ties by the sum of both spreads and then by the earlier
tree. SLVT buffers lose less of their delay towards FF, so the near groups
follow the far group's wire with them. The routed trim now runs until a pass
changes nothing, at most three times, because a new trim net is timed without
wire until it is routed.

We rebuilt both levels in a separate build folder from ``80fd67a`` with
``make tile-final tile-views top-final top-views top-clock-report
FLOW_THREADS=6`` (the tile's DEF came out identical to this run's, and the top
took 5 min from placement), then ran ``make top-routed-timing``, ``signoff run
signoff/tdr_top.toml --only slack,clocks`` and ``make flat-timing`` on the new
top with this run's tile sign-off files. An earlier build of ``bee45eb``, with
single moves and the later tree as the only tie-break, passed the clock report
too but stopped at 8.3 ps at FF.

=========================== ================== ============ ============== ============= =============
Top                         tile clock pins,   controller   routed trim,   sign-off,     flat timing,
                            SS / TT / FF       against      flow's         setup SS /    setup SS /
                                               tiles, SS    SS / FF        hold FF       hold FF
=========================== ================== ============ ============== ============= =============
this run, slow corner only  1.8 / 12.2 / 16.4  -20.7        1.7 / --       +18.5 / +9.1  +0.2 / +9.0
``bee45eb``                 6.9 / 3.7 / 8.3    +5.5         7.1 / 8.1      --            --
``80fd67a``                 5.4 / 3.2 / 5.6    -7.3         5.6 / 5.5      +19.1 / +8.7  +12.1 / +8.7
=========================== ================== ============ ============== ============= =============

Times are in ps; the limits are 10 ps for the pins and 30 ps for the
controller. The sign-off column of ``80fd67a`` is ``--only slack,clocks``,
which passed 36 of 36 slack items and 16 of 16 clock items, with clock skew
33.7 ps (43.9 ps in this run) and port-register skew 14.1 ps (14.9 ps). The
routed timing reports of the new top read setup +11.9 ps at SS and hold
+10.0 ps at FF in functional mode, and the route stage's ECO took setup from
+9.1 to +20.2 ps and hold from +3.6 to +10.0 ps (this run: +7.6 to +19.6 and
+4.5 to +10.3 ps). The worst flat setup path is now ``gb_op_data[177]`` into
``u_ctrl.u_op_skid.out_data[177]``. The clock report of ``80fd67a``::

  clock-report tdr_top slow clk block pins 12 spread 5.4 ps (limit 10), block registers mean 459.6 ps, own registers -7.3 ps from them (limit 30)
  clock-report tdr_top typical clk block pins 12 spread 3.2 ps (limit 10), block registers mean 332.0 ps, own registers -5.4 ps from them (limit 30)
  clock-report tdr_top fast clk block pins 12 spread 5.6 ps (limit 10), block registers mean 259.2 ps, own registers -4.8 ps from them (limit 30)

and its routed trim (``5_2_route.log``), whose second pass brought FF back from
7.5 ps once the first pass's nets were routed::

  Tile clock pins: 33.2 ps at slow (205.3 to 238.5), 7.0 ps at fast (125.0 to 132.0)
  Tile clock pins: 6 moves, 4.8 ps at slow (215.3 to 220.1), 6.2 ps at fast (123.0 to 129.3)
  Tile clock pins: 4.0 ps at slow (215.5 to 219.5), 7.5 ps at fast (121.9 to 129.4)
  Tile clock pins: 1 moves, 5.6 ps at slow (215.5 to 221.1), 5.5 ps at fast (123.9 to 129.4)
  Tile clock pins after routing: 5.6 ps at slow (215.5 to 221.1), 5.5 ps at fast (123.9 to 129.4)

The tree stage took 46 s and the route stage 67 s, against 93 s and 77 s in
this run. Which local minimum the trim reaches depends on the tree it starts
from. On this run's pre-ECO database it leaves 4.4 ps at SS and 4.3 ps at FF
after routing, and on that of the ``bee45eb`` build 7.1 and 8.1 ps, where a
near group's own buffers are all SLVT already. Not run on the new top: its
whole sign-off, the other checks of ``make signoff``, the leakage recovery and
the hand-off views. All of these ran later in the release run of
``c09bb23`` (``runs/release.rst``), on the same top.
