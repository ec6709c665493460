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

CI
--

``.ci/run`` on a fresh clone of ``f27fe4e``, with an empty ``HOME`` and a plain
build folder, passed 16 of 16 steps in 28 min 53 s, the grade top's source
checks (500 s, mutants included) and both drain buffer proofs (151 s and 3 s)
among them. The commits after it change the records, the documents, the
link-delay and recovery rules of ``tools/``, which CI does not run, and nothing
that CI reads otherwise.
