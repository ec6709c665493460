Clean-checkout run of the 1.2 GHz grade
=======================================

Commit ``6b4ddb2`` holds the 1.2 GHz grade as closed in ``runs/grade_1g2.rst``.

First attempt
-------------

``make signoff GRADE=1g2 FLOW_THREADS=8 SIGNOFF_FLAGS="--release --record"`` ran
on a fresh clone of ``6b4ddb2`` from 22:11:53. The grade's configurations had
no rows in ``runs/signoff.csv`` yet, so the release bars could not be met
without a record, and sign-off refuses to write one in a release run::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Every whole sign-off of that run stopped on that line (exit 2), and the run was
stopped at 22:22. The record is written by a run of its own, below, and the
release run with ``--release`` stays open until it has run on a commit that
holds the record.

Recording run
-------------

``make signoff GRADE=1g2 FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` then ran on a
fresh clone of ``6b4ddb2`` with an empty build folder from 22:23:08, with
``HOME`` set to an empty folder. It rebuilt both levels of the grade from
synthesis, ran every step of ``make signoff`` and wrote the grade's four
configurations' figures to ``runs/signoff.csv``, which were then committed
unchanged. It did not apply the release bars.

The tile's figures equal those of the closure's own build to the last digit
(setup +20.464 ps, hold +11.368 ps, IR drop 0.361%), as the flow repeats exactly
at a fixed thread count.

================================ ============================================================== ======
Step                             Result                                                         Pass
================================ ============================================================== ======
tile, whole sign-off             SIGNOFF PASS, 27 checks; setup +20.5 ps SS, hold +11.4 ps      yes
                                 FF, IR 0.36%, leakage 0.0311 mW at TT
top, whole sign-off              SIGNOFF PASS, 29 checks; setup +1.9 ps SS, hold +0.5 ps FF     yes
                                 (+3.3 ps at SS), IR 1.41%, power 192.6 mW at TT
scan shift                       52 chains of the top flushed; the tile's 4 in its sign-off     yes
                                 step
reset check                      6 runs, RTL, synthesized and routed, both levels               yes
Vt mix                           tile 6.5% SLVT, 82.0% RVT, 0.0257 mW at TT; top 6.6%,          yes
                                 85.1%, 0.0239 mW; all levels 6.5%, 82.2%, 0.3328 mW
floorplan figures and checks     tile 61.1% at the floorplan; channels 4.698 to 11.880 um;      yes
                                 both floorplan checks clean
clock report                     tile pins 2.4 / 3.0 / 3.6 ps apart at SS / TT / FF;            yes
                                 controller 21.8 / 7.5 / 0.7 ps after the tiles (limit 30)
flat timing                      setup -27.6 ps SS (42 endpoints), hold -18.8 ps SS (277),      no
                                 -0.0 ps FF; shift mode the same hold
bump list                        committed list equals a fresh one                              yes
mutant proof                     PASS by k-induction at depth 6, 17 s                           yes
drain buffer proof               PASS by k-induction at depth 6, 186 s                          yes
tile recovery                    2,377 swaps, 108 resizes; setup 16.88 to 16.80 ps SS, hold     yes
                                 12.06 to 12.08 ps FF, 0.025745 to 0.012405 mW TT
top recovery                     2,137 swaps, 93 resizes; hold 1.45 to 1.54 ps FF, 0.026222      yes
                                 to 0.012152 mW TT (setup in the recovery's own reading below)
tile ECO, whole sign-off         SIGNOFF PASS, 28 checks, frozen included; setup +20.0 ps SS,   yes
                                 hold +11.5 ps FF, IR 0.36%, leakage 0.0143 mW (goal 0.016)
top ECO, whole sign-off          SIGNOFF FAIL, 29 of 30 checks; setup -33.5 ps SS at 13 group    no
                                 inputs, hold +1.1 ps FF, IR 1.41%, leakage 0.0128 mW (goal
                                 0.016)
ECO checks: scan shift, reset    4 and 52 chains flushed; both recovered netlists               yes
ECO checks: flat timing          setup -20.4 ps SS, hold -19.3 ps SS and -1.1 ps FF             no
ECO clock report                 tile pins and controller as on the closed top, PASS at every   yes
                                 corner
ECO record and hand-off          not written by the run: ``eco-checks`` stopped at flat         no
                                 timing before ``eco-record``, and the hand-off then lacked its
                                 records
================================ ============================================================== ======

Flat timing
-----------

Flat timing across both levels reads the port budgets against the mean clock
arrival of all the block's registers, most of which are in the tiles. The top's
own sign-off sees the tiles as macros and reads them against the controller's
registers. In the grade the two differ by 21.8 ps at SS, and the global-buffer
ports, which the top closes with +1.9 ps of setup and +0.5 ps of hold, miss::

  flat-timing func slow: setup -0.0276 ns (TNS -0.3746), hold -0.0188 ns (TNS -1.5251); links setup/hold ns: cw 0.1284/0.0473, ccw 0.0840/0.0596, ret 0.2781/0.0434, sts 0.2755/0.1338, grp 0.0409/0.0593, reset 0.2051/0.3199
  flat-timing func fast: setup 0.1213 ns (TNS 0.0000), hold -0.0000 ns (TNS -0.0000); links setup/hold ns: cw 0.4355/0.0273, ccw 0.4119/0.0331, ret 0.5531/0.0240, sts 0.5396/0.0705, grp 0.2228/0.0162, reset 0.4430/0.1897

The worst setup paths are outputs (``gb_op_ready`` -27.7 ps, ``gb_drain_tag[4]``
-26.0 ps, ``gb_drain_valid`` -23.9 ps) and the worst hold paths the descriptor
and operand skid registers and the drain queue (``u_desc_skid.out_data[29]``
-18.8 ps, ``u_drain_buffer.have_flit`` -18.4 ps). Every link between stops, the
group links and the reset tree met, with at least 16.2 ps of hold and 40.9 ps of
setup.

The cause lies in the clock tree; what follows is read from the flow's logs and
was not tried. The tree builder balances the controller's registers to the tile
pins plus the tiles' insertion on placement estimates, which put the tile pins
at 305 to 329 ps at SS after the tree and the trim, against 257 to 277 ps once
routed. The
trim on the routed wires then brings the tile pins together again (2.2 ps at
SS, 3.8 ps at FF), but nothing moves the controller against them, and with the
grade's tile, whose own insertion is 204 ps at SS against the 1.0 GHz grade's
239 ps, the controller's registers ended 21.8 ps after the tiles' at SS and
0.7 ps at FF. The 1.0 GHz grade ended 7.3 ps ahead at SS, which its port paths
could absorb. The next step is to bring the tile pins and the controller's
registers to one mean on the routed wires, judged at SS and FF together, as the
trim already does among the tile pins.

The run ended at 00:23:28 with exit status 2, after 2 h 0 min 19 s, in at most
8.6 GB. ``eco-checks`` ran its steps as one recipe, so flat timing's miss stopped
it before the record of the recovery; it now runs every step and fails at the
end. ``make eco-record GRADE=1g2`` and the two hand-offs were then run by hand
in the same build folder, with nothing rebuilt: ``make handoff GRADE=1g2
HANDOFF_FROM=eco`` collected 30 files with the recovered top's verdict FAIL, and
``make handoff GRADE=1g2 HANDOFF_FROM=closed HANDOFF=build/1g2/handoff_closed``
28 files with both verdicts PASS.

Recovered top
-------------

The recovered top misses setup at SS on the group ready inputs::

  fail setup/func/SS: -0.033532 ns (at least 0), grp_eject_ready[7] to g_stop[7].u_tile/grp_eject_ready; 13 of 15270 endpoints miss, by 0.2681 ns in all

The recovered tile's slow view gives ``grp_eject_ready`` 174.8 ps of setup at
the tile's clock pin; the tile's recovery met its own 384 ps budget there with
its 15 ps margin. At the top the port's buffer takes 40 ps, and the budget
counts from the controller's registers, which see the clock 21.8 ps after the
tiles' at SS, so the tile's side gets less than the 449 ps that its budget
assumes. With the closed tile's views the same top path met it. The recovery's
own reading shows the step: setup at SS +4.7 ps on the closed levels and
-31.8 ps on the recovered ones (``build/1g2/eco/leakage_recovery.rst``). The
recovery's timer, with three corners in one session, read the closed top's
setup at -30.9 ps where sign-off read +1.9 ps; we did not trace that reading
further.

One trial after the run, in the closure's own build of the same commit, gave the
tile's recovery a setup margin of 40 ps instead of 15 (``make tile-eco GRADE=1g2
ECO_TILE_SETUP_MARGIN_PS=40``, then the top's recovery on its views). The tile
then kept more of its low-threshold cells (1,790 swaps, 153 resizes, 0.0155 mW
at TT in the layout tool against 0.0124 mW), and the recovered top read -2.2 ps
of setup at SS and +1.2 ps of hold at FF in the project's one-corner reading,
which came within 1 ps of sign-off's on the closed top. No sign-off ran on it,
and it was not committed: the tile's leakage would then miss its goal of
0.016 mW in sign-off's power check (about 0.018 mW by the ratio of 1.15 seen on
the tile), and the top would still miss by 2 ps. Balancing the controller to the
tiles (Flat timing) gives back the 21.8 ps that this path loses at the top.

Vt mix of the closed grade by unit
----------------------------------

``make vt-mix GRADE=1g2`` in this run, on the closed databases; leakage at TT.
The tile's low-threshold cells sit in the accumulator and the two adders of the
inject and return stages, the top's in the operand and descriptor skid buffers
and the slot table, which hold the global-buffer paths. Every unit stays far
below 35% SLVT but the top's port cells (44%, 91 cells), which count into the
top's 6.6%.

Tile:

=============== ===== ==== ==== ==== ====== ============
Unit            Cells RVT  LVT  SLVT SLVT % Leakage (mW)
=============== ===== ==== ==== ==== ====== ============
clock tree      240   226  1    13   5.4    0.001241
ports and other 313   304  9    0    0.0    0.000026
u_accumulator   6653  5731 307  615  9.2    0.007586
u_ccw           2586  2377 127  82   3.2    0.001606
u_cw            2627  2534 46   47   1.8    0.001113
u_eject         723   564  137  22   3.0    0.000395
u_inject        5767  4428 910  429  7.4    0.006812
u_return        6988  5049 1452 487  7.0    0.006954
u_status        92    92   0    0    0.0    0.000009
=============== ===== ==== ==== ==== ====== ============

Top's own cells:

===================== ===== ==== ==== ==== ====== ============
Unit                  Cells RVT  LVT  SLVT SLVT % Leakage (mW)
===================== ===== ==== ==== ==== ====== ============
clock tree            492   450  1    41   8.3    0.003710
ports and other       91    50   1    40   44.0   0.000218
tile links            6869  5142 1307 420  6.1    0.007460
u_ctrl                22    20   2    0    0.0    0.000009
u_ctrl.u_ccw_sink     23    22   0    1    4.3    0.000009
u_ctrl.u_cfg_port     222   222  0    0    0.0    0.000024
u_ctrl.u_cw_sink      39    39   0    0    0.0    0.000007
u_ctrl.u_desc_queue   1584  1536 19   29   1.8    0.000485
u_ctrl.u_desc_skid    440   315  21   104  23.6   0.000839
u_ctrl.u_drain_buffer 7480  7058 163  259  3.5    0.005371
u_ctrl.u_injector     1694  1603 55   36   2.1    0.000733
u_ctrl.u_op_skid      2756  2046 269  441  16.0   0.003652
u_ctrl.u_reg_file     539   469  23   47   8.7    0.000564
u_ctrl.u_reset_sync   5     5    0    0    0.0    0.000001
u_ctrl.u_slot_table   322   236  17   69   21.4   0.000783
===================== ===== ==== ==== ==== ====== ============

Vt mix, leakage and drop beside the 1.0 GHz grade
-------------------------------------------------

Leakage is the standard cells' at TT from the layout tool (``make vt-mix`` and
``make eco-record``); all levels count twelve tiles and the top's own cells. The
1.0 GHz figures are from its release run (``runs/release.rst``), the 1.2 GHz ones
from this run.

=========== ========= ============= ============= ============== ===========
Level       State     1.0 GHz Vt    1.0 GHz       1.2 GHz Vt     1.2 GHz
                      (SLVT, RVT)   leakage (mW)  (SLVT, RVT)    leakage (mW)
=========== ========= ============= ============= ============== ===========
tile        closed    4.8%, 80.3%   0.0188        6.5%, 82.0%    0.0257
tile        recovered 1.6%, 91.0%   0.0090        2.5%, 90.2%    0.0124
top's own   closed    3.3%, 92.9%   0.0135        6.6%, 85.1%    0.0239
top's own   recovered 1.1%, 97.1%   0.0080        3.1%, 94.5%    0.0120
all levels  closed    --            0.2395        6.5%, 82.2%    0.3328
all levels  recovered 1.5%, 91.4%   0.1164        2.5%, 90.5%    0.1609
=========== ========= ============= ============= ============== ===========

Static IR drop (sign-off, VDD or VSS whichever is larger): tile 0.45% at
1.0 GHz and 0.36% at 1.2 GHz, closed and recovered; top 1.18% closed and 1.17%
recovered at 1.0 GHz, 1.41% closed and 1.41% recovered at 1.2 GHz, against 1%
and 2%.

The 1.0 GHz grade
-----------------

Nothing that the 1.0 GHz grade's stages read has changed: its constraints,
configurations, RTL, flow configurations, hooks and the tools' scripts are as at
``c09bb23``, and the make includes expand every name as before when ``GRADE`` is
empty. ``make -n tile-final top-final tile-views top-views tile-signoff
top-signoff tile-eco top-eco`` in fresh clones of ``c09bb23`` and of this
commit, with empty build folders, prints the same 67 commands, but for the
tile's functional SDC, which the flow now gets on its command line with the
value that its configuration gives, and a doubled space in one list of hashed
files. So the 1.0 GHz grade was not signed off again, and its release record
stands. ``make signoff`` now runs every step even when one fails, and the
1.0 GHz grade's recovered top got the clock report that its release run had
left out (``runs/recovered_clock_report.rst``).

Release 1.1
-----------

After the runs above, the controller's clock was balanced to the tiles' on the
routed wires and the tile's recovery was given the group ports' budgets that the
routed top leaves them (``runs/grade_1g2.rst``, Controller against the tiles on
the routed wires, and Recovery of the group ports). Then:

1. ``make signoff GRADE=1g2 FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh
   clone of ``b09f5be``, with an empty build folder and an empty ``HOME``, from
   03:19:07: 1 h 2 min 1 s, at most 8.4 GB, exit status 2. Every whole sign-off
   passed but the recovered top's, which passed 30 checks and failed
   ``record``: its setup, +0.4 ps, lay beyond the record's tolerance of the
   -33.5 ps recorded before (``fail setup_slack_ns: 0.000401, recorded as
   -0.033532 (within 0.0167)``). Flat timing failed as in the release run
   below.
2. ``make top-eco-signoff GRADE=1g2 SIGNOFF_FLAGS=--record`` in the same build
   folder, nothing rebuilt: SIGNOFF PASS, 15 figures written to
   ``runs/signoff.csv``, committed unchanged as ``f8225f3``.
3. The release run: ``make signoff GRADE=1g2 FLOW_THREADS=8
   SIGNOFF_FLAGS=--release`` on a fresh clone of ``f8225f3``, with an empty
   build folder and an empty ``HOME``, from 04:44:27. It ended at 05:49:42
   after 1 h 5 min 15 s, in at most 8.6 GB, with exit status 2: every step ran,
   and only flat timing, on the closed and on the recovered levels, failed.

Results of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ============================================================== ======
Step                             Result                                                         Pass
================================ ============================================================== ======
tile, whole sign-off             SIGNOFF PASS, 28 checks, release bars; setup +20.5 ps SS,      yes
                                 hold +11.4 ps FF, IR 0.36%, leakage 0.0311 mW at TT
top, whole sign-off              SIGNOFF PASS, 30 checks, release bars; setup +1.9 ps SS,       yes
                                 hold +0.8 ps FF (+2.1 ps at SS), IR 1.41%, power 192.5 mW
scan shift                       52 chains of the top flushed; the tile's 4 in its sign-off     yes
                                 step
reset check                      6 runs, RTL, synthesized and routed, both levels               yes
Vt mix                           tile 6.5% SLVT, 82.0% RVT, 0.0257 mW at TT; top 6.2%,          yes
                                 85.6%, 0.0233 mW; all levels 6.5%, 82.2%, 0.3322 mW
floorplan figures and checks     both floorplan checks clean                                    yes
clock report                     tile pins 2.5 / 2.9 / 3.5 ps apart at SS / TT / FF;            yes
                                 controller 7.6 / 9.2 / 8.4 ps before the tiles (limit 30)
flat timing                      setup -2.1 ps SS (17 endpoints), hold +3.9 ps SS; FF met;      no
                                 shift mode met
bump list                        committed list equals a fresh one                              yes
mutant proof                     PASS by k-induction at depth 6, 11 s                           yes
drain buffer proof               PASS by k-induction at depth 6, 87 s                           yes
tile recovery                    2,378 swaps, 109 resizes; setup 16.88 to 16.81 ps SS, hold     yes
                                 12.06 to 12.08 ps FF, 0.025745 to 0.012404 mW TT
top recovery                     2,311 swaps, 92 resizes; setup 5.46 to 5.27 ps SS, hold 4.89   yes
                                 to 4.94 ps FF, 0.025675 to 0.010371 mW TT
tile ECO, whole sign-off         SIGNOFF PASS, 29 checks, frozen included, release bars;        yes
                                 setup +19.3 ps SS, hold +11.5 ps FF, IR 0.36%, leakage
                                 0.0143 mW (goal 0.016)
top ECO, whole sign-off          SIGNOFF PASS, 31 checks, frozen and record included, release   yes
                                 bars; setup +0.4 ps SS, hold +2.0 ps FF (+6.1 ps at SS), IR
                                 1.40%, leakage 0.0109 mW (goal 0.016)
ECO checks: scan shift, reset,   4 and 52 chains flushed; both recovered netlists; tile 2.5%    yes
Vt mix, record                   SLVT, top 2.1%, all levels 2.5% and 0.1591 mW;
                                 ``build/1g2/eco/leakage_recovery.rst`` written
ECO checks: flat timing          setup -1.7 ps SS (14 endpoints), hold +7.9 ps SS; FF met       no
ECO clock report                 controller 7.5 / 9.3 / 8.5 ps before the tiles, PASS           yes
hand-off                         30 files and manifest, both levels' verdict PASS               yes
================================ ============================================================== ======

Every sign-off figure and the recovery's record equal those of the first run
of ``b09f5be`` to the last digit; the flow repeats exactly at a fixed thread
count.

Excerpts of the four reports (``build/signoff/*/report.json`` of the run)::

  SIGNOFF PASS tdr_tile_1g2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tdr_top_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tdr_tile_1g2_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tdr_top_1g2_eco: 31 passed; not applicable: antenna, rebuilt, faults
  tdr_top_1g2      setup/func/SS 0.001915 ns, gb_op_data[21] to u_ctrl.u_op_skid.out_data[21]$_DFFE_PP_/D
  tdr_top_1g2      hold/func/FF  0.000759 ns, gb_desc_data[4] to u_ctrl.u_desc_skid.out_data[4]$_DFFE_PP_/D
  tdr_top_1g2_eco  setup/func/SS 0.000401 ns, reset_stop_n[5]$_DFF_P_/QN to g_stop[5].u_tile/rst_n
  tdr_top_1g2_eco  hold/func/FF  0.002029 ns, gb_desc_data[4] to u_ctrl.u_desc_skid.out_data[4]$_DFFE_PP_/D
  tdr_tile_1g2_eco leakage_power_mw 0.014269 (at most 0.016)

Flat timing
~~~~~~~~~~~

``make flat-timing GRADE=1g2`` in the run, and the same on the recovered
levels in ``make eco-checks``::

  flat-timing func slow: setup -0.0021 ns (TNS -0.0109), hold 0.0039 ns (TNS 0.0000); links setup/hold ns: cw 0.1285/0.0816, ccw 0.0841/0.0937, ret 0.2781/0.0776, sts 0.2755/0.1679, grp 0.0428/0.0581, reset 0.2053/0.3198, scan 0.0988/0.0975: miss
  flat-timing func fast: setup 0.1103 ns (TNS 0.0000), hold 0.0038 ns (TNS 0.0000): pass
  recovered, func slow: setup -0.0017 ns (TNS -0.0081), hold 0.0079 ns (TNS 0.0000); links ... grp 0.0086/0.0624, reset -0.0016/0.4384: miss
  recovered, func fast: setup 0.1112 ns (TNS 0.0000), hold 0.0039 ns (TNS 0.0000): pass

Both shift-mode runs passed on both designs. The closed design misses setup at
SS at 17 endpoints, the worst five in the operand skid buffer (worst
``gb_op_data[21]`` into ``u_ctrl.u_op_skid.out_data[21]``, -2.1 ps), which the top's own sign-off reads
at +1.9 ps. Flat timing takes its reference at a tile register whose late
clock arrival at SS is 499.8 ps, the top's sign-off one of the controller's at
495.8 ps, so every input keeps 4.0 ps less setup flat. The recovered design
misses at 14 endpoints, the worst in the operand skid buffer (-1.7 ps) and the
reset of stop 5 (-1.6 ps, Recovered top); the check's report names the worst
five. Three balance targets of the controller's clock were tried for
this (``runs/grade_1g2.rst``, runs 17 to 19); the item stays open in
``tb/pending`` with these figures (it was closed afterwards: Release 1.1,
second run).

Recovered top
~~~~~~~~~~~~~

The recovered top's worst setup path is the reset of stop 5, from
``reset_stop_n[5]``, a register at the end of a long branch of the controller's
tree (its clock arrives 507 ps after the source at SS, the tile's pin about
250 ps), through
seven repeaters across the top to the tile's ``rst_n``: +0.4 ps in sign-off.
The closed top keeps 214.4 ps on its reset tree, and the tile's recovery took
only 11 ps of it (``rst_n`` 134.2 to 122.9 ps in the tile's own reading); the
rest went to the top's recovery, which swapped the repeaters to RVT and keeps
the path at its own 10 ps margin or more: 19.6 ps in ``make path-classes
GRADE=1g2 PATH_CLASS_STAGE=6_final`` on the recovered levels, with the flow's
extraction. Sign-off's extraction reads that long wire about 19 ps
slower, so the path is met by 0.4 ps, and flat timing of the recovered levels
reads it 1.6 ps short. The same reading puts the group ready inputs at +14.8 ps,
where they missed by 33.5 ps before the recovery's group budgets.

Vt mix and leakage
~~~~~~~~~~~~~~~~~~

``make vt-mix`` and ``make eco-record GRADE=1g2`` in the release run; leakage
at TT from the layout tool, all levels with twelve tiles.

=========== ========= ============= ============= ============== ===========
Level       State     1.0 GHz Vt    1.0 GHz       1.2 GHz Vt     1.2 GHz
                      (SLVT, RVT)   leakage (mW)  (SLVT, RVT)    leakage (mW)
=========== ========= ============= ============= ============== ===========
tile        closed    4.8%, 80.3%   0.0188        6.5%, 82.0%    0.0257
tile        recovered 1.6%, 91.0%   0.0090        2.5%, 90.2%    0.0124
top's own   closed    3.3%, 92.9%   0.0135        6.2%, 85.6%    0.0233
top's own   recovered 1.1%, 97.1%   0.0080        2.1%, 95.4%    0.0102
all levels  closed    --            0.2395        6.5%, 82.2%    0.3322
all levels  recovered 1.5%, 91.4%   0.1164        2.5%, 90.5%    0.1591
=========== ========= ============= ============= ============== ===========

Sign-off's power check at TT on the bench's workload read the leakage of the
tile at 0.0311 mW closed and 0.0143 mW recovered, and of the top's own cells at
0.0292 mW closed and 0.0109 mW recovered, against the recovered levels' goal of
0.016 mW. Static IR drop: tile 0.36%, closed and recovered (limit 1%); top
1.41% closed and 1.40% recovered (limit 2%).

By unit, the recovery left the top's SLVT cells where the global-buffer ports
need them: 15.0% of the descriptor skid buffer, 10.7% of the operand skid
buffer and 8.7% of the clock tree, whose cells it does not move; every other
unit of the top is below 6%, and the tile's below 4% (``build/1g2/eco/
leakage_recovery.rst``).

The 1.0 GHz grade
~~~~~~~~~~~~~~~~~

``make -n tile-final top-final tile-views top-views tile-signoff top-signoff
tile-eco top-eco`` in fresh clones of ``5ec3f81`` and ``b09f5be`` with empty
build folders prints the same 67 commands, so the 1.0 GHz grade was not signed
off again and its release record stands. The later commits change the grade's
record and documents and the names of the top's pictures, which 1.0 keeps.

Release 1.1, second run
-----------------------

After the run above, the flat-timing miss was traced to how the two readings
place their reference register and to the extraction of the reset wires, and
closed by the routed top's port budgets, a hold margin of 10 ps in its hold
repair and the top recovery's own constraints (``runs/grade_1g2.rst``, Ports
read flat and alone, run 23). The open-items list ``tb/pending`` was then
emptied, and:

``make signoff GRADE=1g2 FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a
fresh clone of ``4245e9f``, with an empty build folder and an empty ``HOME``,
from 11:10:52. It ended at 12:15:25 after 1 h 4 min 33 s, in at most 8.6 GB,
with exit status 0: every step ran and passed. CI's run of the same commit
(below) ran beside it at a lower priority.

Results of the second release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ============================================================== ======
Step                             Result                                                         Pass
================================ ============================================================== ======
tile, whole sign-off             SIGNOFF PASS, 28 checks, release bars; setup +20.5 ps SS,      yes
                                 hold +11.4 ps FF, IR 0.36%, leakage 0.0311 mW at TT
top, whole sign-off              SIGNOFF PASS, 30 checks, release bars; setup +6.4 ps SS,       yes
                                 hold +0.3 ps FF (+3.4 ps at SS), IR 1.41%, power 192.6 mW
scan shift                       52 chains of the top flushed; the tile's 4 in its sign-off     yes
                                 step
reset check                      6 runs, RTL, synthesized and routed, both levels               yes
Vt mix                           tile 6.5% SLVT, 82.0% RVT, 0.0257 mW at TT; top 7.1%,          yes
                                 84.6%, 0.0249 mW; all levels 6.6%, 82.2%, 0.3338 mW
floorplan figures and checks     both floorplan checks clean                                    yes
clock report                     tile pins 2.5 / 2.9 / 3.5 ps apart at SS / TT / FF;            yes
                                 controller 7.7 / 9.2 / 8.4 ps before the tiles (limit 30)
flat timing                      setup +2.4 ps SS, hold +5.2 ps SS and +7.5 ps FF; shift mode   yes
                                 met
bump list                        committed list equals a fresh one                              yes
mutant proof                     PASS by k-induction at depth 6, 10 s                           yes
drain buffer proof               PASS by k-induction at depth 6, 62 s                           yes
tile recovery                    2,378 swaps, 109 resizes; setup 16.88 to 16.81 ps SS, hold     yes
                                 12.06 to 12.08 ps FF, 0.025745 to 0.012404 mW TT
top recovery                     2,375 swaps, 137 resizes; setup -14.89 to -15.63 ps SS in its  yes
                                 own constraints (30 ps more uncertainty at the tiles' pins,
                                 outputs 40 ps longer), hold 4.90 to 5.13 ps FF, 0.027221 to
                                 0.011806 mW TT
tile ECO, whole sign-off         SIGNOFF PASS, 29 checks, frozen included, release bars;        yes
                                 setup +19.3 ps SS, hold +11.5 ps FF, IR 0.36%, leakage
                                 0.0143 mW (goal 0.016)
top ECO, whole sign-off          SIGNOFF PASS, 31 checks, frozen and record included, release   yes
                                 bars; setup +5.8 ps SS, hold +0.4 ps FF (+5.5 ps at SS), IR
                                 1.41%, leakage 0.0122 mW (goal 0.016)
ECO checks: scan shift, reset,   4 and 52 chains flushed; both recovered netlists; tile 2.5%    yes
Vt mix, record                   SLVT, top 2.6%, all levels 2.5% and 0.1605 mW;
                                 ``build/1g2/eco/leakage_recovery.rst`` written
ECO checks: flat timing          setup +2.7 ps SS, hold +7.3 ps SS and +8.8 ps FF; shift mode   yes
                                 met
ECO clock report                 tile pins 2.7 / 2.8 / 3.4 ps apart; controller 7.4 / 9.2 /     yes
                                 8.4 ps before the tiles, PASS
hand-off                         30 files and manifest, both levels' verdict PASS               yes
================================ ============================================================== ======

The tile's figures equal those of the first release run to the last digit, as
its inputs did not change. The tops' sign-off figures equal those of run 23 of
the grade and of the recording sign-offs committed in ``runs/signoff.csv``
(``e6e7e50``) to the last digit.

Excerpts of the four reports (``build/signoff/*/report.json`` of the run)::

  SIGNOFF PASS tdr_tile_1g2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tdr_top_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tdr_tile_1g2_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tdr_top_1g2_eco: 31 passed; not applicable: antenna, rebuilt, faults
  tdr_top_1g2      setup/func/SS 0.006383 ns (at least 0), gb_op_data[24] to u_ctrl.u_op_skid.skid_data[24]$_DFFE_PP_/D
  tdr_top_1g2      hold/func/FF  0.00028 ns (at least 0), gb_desc_data[4] to u_ctrl.u_desc_skid.out_data[4]$_DFFE_PP_/D
  tdr_top_1g2_eco  setup/func/SS 0.005844 ns (at least 0), gb_op_data[24] to u_ctrl.u_op_skid.skid_data[24]$_DFFE_PP_/D
  tdr_top_1g2_eco  hold/func/FF  0.00043 ns (at least 0), gb_desc_data[4] to u_ctrl.u_desc_skid.out_data[4]$_DFFE_PP_/D
  tdr_top_1g2_eco  leakage_power_mw 0.012229 (at most 0.016)

The routed top's clock balance changed the same three buffers as in the first
release run (``Clock balance: 3 buffers changed, controller -4.2 ps from the
tiles late (SS), -8.6 ps early (FF)``); its hold repair started from the
routed ECO at ``setup 1.27 and hold 0.85`` ps in its own reading.

Flat timing of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing GRADE=1g2`` in the run, and the same on the recovered levels
in ``make eco-checks``::

  flat-timing func slow: setup 0.0024 ns (TNS 0.0000), hold 0.0052 ns (TNS 0.0000); links setup/hold ns: cw 0.1285/0.0815, ccw 0.0841/0.0939, ret 0.2781/0.0778, sts 0.2755/0.1681, grp 0.0430/0.0583, reset 0.2051/0.3198, scan 0.0989/0.0976: pass
  flat-timing func fast: setup 0.1112 ns (TNS 0.0000), hold 0.0075 ns (TNS 0.0000); ...: pass
  recovered, func slow: setup 0.0027 ns (TNS 0.0000), hold 0.0073 ns (TNS 0.0000); links ... grp 0.0078/0.0615, reset 0.0223/0.4377, scan 0.0028/0.0975: pass
  recovered, func fast: setup 0.1130 ns (TNS 0.0000), hold 0.0088 ns (TNS 0.0000); ...: pass

Both shift-mode runs passed on both designs (setup +274.6 and +274.2 ps at SS).
The flat margins are thin by construction: the routed top closes its
global-buffer ports against budgets lengthened by what flat timing was measured
to read less than the top alone on run 22 (inputs 3.9 ps, outputs 11.5 to
34.0 ps), so flat timing keeps about the top's own margin at those ports.
Those shortfalls follow from where flat timing's reference register sits in
the clock tree, and need measuring again when the tree or the tile changes.

Vt mix and leakage, second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make vt-mix`` and ``make eco-record GRADE=1g2`` in the run; leakage at TT
from the layout tool, all levels with twelve tiles.

=========== ========= ============= ============= ============== ===========
Level       State     1.0 GHz Vt    1.0 GHz       1.2 GHz Vt     1.2 GHz
                      (SLVT, RVT)   leakage (mW)  (SLVT, RVT)    leakage (mW)
=========== ========= ============= ============= ============== ===========
tile        closed    4.8%, 80.3%   0.0188        6.5%, 82.0%    0.0257
tile        recovered 1.6%, 91.0%   0.0090        2.5%, 90.2%    0.0124
top's own   closed    3.3%, 92.9%   0.0135        7.1%, 84.6%    0.0249
top's own   recovered 1.1%, 97.1%   0.0080        2.6%, 94.2%    0.0117
all levels  closed    --            0.2395        6.6%, 82.2%    0.3338
all levels  recovered 1.5%, 91.4%   0.1164        2.5%, 90.5%    0.1605
=========== ========= ============= ============= ============== ===========

Sign-off's power check at TT on the bench's workload read the leakage of the
tile at 0.0311 mW closed and 0.0143 mW recovered, and of the top's own cells at
0.0310 mW closed and 0.0122 mW recovered, against the recovered levels' goal of
0.016 mW. Static IR drop: tile 0.36%, closed and recovered (limit 1%); top
1.41% closed and recovered (1.412% and 1.405%; limit 2%).

The top's own cells hold more low-threshold cells than in the first run (7.1%
SLVT closed, against 6.2%), from the longer port budgets of its routed ECO and
the hold repair's 10 ps margin. By unit, the recovery again left SLVT where the
global-buffer ports need it: 16.4% of the descriptor skid buffer, 11.0% of the
operand skid buffer, 14.4% of the port buffers and 8.7% of the clock tree, whose
cells it does not move; every other unit of the top is at 6% or below, and the
tile's below 4% (``build/1g2/eco/leakage_recovery.rst``).

Pictures, second run
~~~~~~~~~~~~~~~~~~~~

``doc/images/tdr_top_1g2_routed.png`` and ``tdr_top_1g2_small.png`` were drawn
from this run's recovered top by ``make top-image-routed GRADE=1g2`` in the
run's build folder, with ``TOP_FINAL=build/1g2/eco/tdr_top/6_final.def`` and
``TILE_LEF=build/1g2/eco/tdr_tile/views/tdr_tile.lef``; they are generated
files.

The 1.0 GHz grade, second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -n tile-final top-final tile-views top-views tile-signoff top-signoff
tile-eco top-eco`` in fresh clones of ``5ec3f81`` and ``4245e9f`` with empty
build folders prints the same 67 commands, so the 1.0 GHz grade was not signed
off again and its release record stands.

CI
--

``.ci/run`` on a fresh clone of ``f27fe4e``, with an empty ``HOME`` and a plain
build folder, passed 16 of 16 steps in 28 min 53 s, the grade top's source
checks (500 s, mutants included) and both drain buffer proofs (151 s and 3 s)
among them. The commits after it change the records, the documents, the
link-delay and recovery rules of ``tools/``, which CI does not run, and nothing
that CI reads otherwise.

``.ci/run`` on a fresh clone of ``ff90c81``, which holds the clock balance, the
recovery's group budgets and the grade's picture names, with ``CI=true``, an
empty ``HOME`` and a plain build folder, passed 16 of 16 steps in 32 min 50 s.
It ran alongside the release run, at a lower priority.

``.ci/run`` on a fresh clone of ``4245e9f``, the commit of the second release
run, with ``CI=true``, an empty ``HOME`` and a plain build folder, passed 16 of
16 steps in 34 min 52 s, beside the release run at a lower priority.
