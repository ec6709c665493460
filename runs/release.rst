Release run, version 1.0
========================

Version 1.0 is commit ``c09bb23``. ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--release`` ran on a fresh clone of it with an empty build folder,
from synthesis of both levels through their whole sign-off runs, the project's
own checks, the leakage recovery of each level, the whole sign-off of each
recovered level, the same checks on the recovered levels, and the hand-off of
the recovered design. ``--release`` applied the release bars to each of the
four whole runs. It started at 14:03:09 and stopped at 16:35:58 (2 h 32 min 49 s, peak memory 8.6 GB), with
exit status 0. The commits after ``c09bb23`` change only the README, the
records in ``runs/`` and the integration notes, which no stage reads.

First attempt
-------------

The same command had run on a fresh clone of ``a926bc6`` from 12:09:01 to
13:45:19 (1 h 36 min). It passed the release runs of both closed levels (tile
28 checks, top 30), every check of the project's own on them, the recovery of
the tile and the release run of the recovered tile (29 checks), and then
stopped in the recovery of the top, which left one endpoint below its margin
of 40 ps::

  Endpoints below their margin on the new extraction: 1
    port {gb_drain_data[114]} setup 49.636459 30.523788

No move of the recovery lay on that path. Its output net, ``net2080``, runs
70 um from an ``INVx1`` to the port's buffer, and its route had not changed,
but its capacitance grew from 9.90 to 12.01 fF. In the parasitics it had
gained 3.13 fF of coupling to ``net10597``, which the router had laid on the
next M7 track beside it for 29 um after the recovery resized that net's driver
``load_slew10597`` (``BUFx2`` LVT to ``BUFx3`` RVT). The inverter's delay grew
from 85.4 to 98.7 ps and its slew from 168 to 200 ps, and the path lost 19 ps
at SS (49.0 to 28.5 ps in the layout tool's report on both databases).

The recovery (``eco/vt_recovery.tcl``) took back only moves on a missed path,
on its nets' loads and on its registers' clock nets. After routing it now also
reads the coupling of the missed path's nets from the closed and the new
parasitics, and takes back a resize whose nets couple to them by 0.5 fF or more
beyond what they did before; the cell is then placed and routed again as the
other taken-back resizes are. Run on the first attempt's closed top, it took
back that resize and, as before, a swap and a resize near
``gb_drain_data[102]``, placed the two resized cells again, routed their four nets
again and ended with no endpoint below its margin (889 swaps, 143 resizes,
setup 18.98 to 19.03 ps at SS, hold 10.01 ps at FF, leakage 0.015650 to
0.008605 mW at TT). The run was then made again from the start at
``c09bb23``.

Results
-------

================================ ============================================================== ======
Step                             Result                                                         Pass
================================ ============================================================== ======
tile, release run                SIGNOFF PASS, 28 checks; setup +14.7 ps SS, hold               yes
                                 +10.8 ps FF, IR 0.45%, die 6,237.8 um2
top, release run                 SIGNOFF PASS, 30 checks; setup +19.1 ps SS, hold +8.7          yes
                                 ps FF, IR 1.18%, die 98,991 um2
scan shift                       4 tile chains and 52 top chains flushed                        yes
reset check                      6 runs, RTL, synthesized and routed, both levels               yes
Vt mix                           tile 4.8% SLVT, 80.3% RVT, 0.0188 mW at TT; top 3.3%,          yes
                                 92.9%, 0.0135 mW; all levels 0.2395 mW
floorplan figures                tile 60.7% at the floorplan; channels 4.698 to 11.880 um       yes
clock report                     tile clock pins 5.4 / 3.2 / 5.6 ps apart at SS / TT /          yes
                                 FF (limit 10); controller 7.3 / 5.4 / 4.8 ps ahead
                                 (limit 30)
flat timing                      setup +12.1 ps SS, hold +8.7 ps FF, both modes                 yes
floorplan checks                 tile and top, aspects 1.778 and 1.802                          yes
bump list                        committed list equals a fresh one                              yes
mutant proof                     PASS by k-induction at depth 6, 27 s                           yes
tile recovery                    2,899 swaps, 123 resizes; setup 16.23 to 14.65 ps SS,          yes
                                 hold 12.16 to 12.29 ps FF, 0.018830 to 0.009038 mW TT
tile ECO, release run            SIGNOFF PASS, 29 checks, frozen included; setup +13.2 ps       yes
                                 SS, hold +10.9 ps FF, leakage goal 0.0098 mW (0.012)
top recovery                     889 swaps, 143 resizes; setup 18.98 to 19.03 ps SS,            yes
                                 hold 10.01 ps FF, 0.015650 to 0.008605 mW TT
top ECO, release run             SIGNOFF PASS, 31 checks, frozen and levels included;           yes
                                 setup +18.9 ps SS, hold +8.7 ps FF, IR 1.17%, leakage
                                 goal 0.0093 mW (0.012)
ECO checks: scan shift, reset    4 and 52 chains flushed; both recovered netlists               yes
ECO checks: flat timing          setup +11.8 ps SS, hold +8.7 ps FF, both modes                 yes
ECO checks: Vt mix               tile 1.6% SLVT, 91.0% RVT, 0.0090 mW; top 1.1%, 97.1%,         yes
                                 0.0080 mW; all levels 1.5%, 91.4%, 0.1164 mW
hand-off                         30 files and the manifest, each level's GDS, DEF and SDC       yes
                                 matched to its recovered release run
================================ ============================================================== ======

Every whole run reported ``release`` true and nothing left out (``not_run``
empty in ``report.json``). The verdict lines::

  SIGNOFF PASS tdr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tdr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tdr_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS tdr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

and the project's own checks on the closed top and on the recovered levels::

  clock-report tdr_top slow clk block pins 12 spread 5.4 ps (limit 10), block registers mean 459.6 ps, own registers -7.3 ps from them (limit 30)
  clock-report tdr_top typical clk block pins 12 spread 3.2 ps (limit 10), block registers mean 332.0 ps, own registers -5.4 ps from them (limit 30)
  clock-report tdr_top fast clk block pins 12 spread 5.6 ps (limit 10), block registers mean 259.2 ps, own registers -4.8 ps from them (limit 30)
  flat-timing func slow: setup 0.0121 ns (TNS 0.0000), hold 0.0268 ns (TNS 0.0000); ...: pass
  flat-timing func fast: setup 0.1489 ns (TNS 0.0000), hold 0.0087 ns (TNS 0.0000); ...: pass
  eco .../tdr_top/closed/6_final.odb: 889 swapped, 143 resized; setup 18.98 to 19.03 ps at SS, hold 10.01 to 10.01 ps at FF, leakage 0.015650 to 0.008605 mW at TT: pass
  flat-timing func slow: setup 0.0118 ns (TNS 0.0000), hold 0.0273 ns (TNS 0.0000); ...: pass   (recovered)
  flat-timing func fast: setup 0.1501 ns (TNS 0.0000), hold 0.0087 ns (TNS 0.0000); ...: pass   (recovered)
  vt-mix tdr_top recovered: 22629 cells, SLVT 1.1% (at most 35%), RVT 97.1% (at least 30%), LVT 1.8%, leakage 0.0080 mW at TT; with 12 tiles (recovered) 333441 cells, SLVT 1.5%, RVT 91.4%, leakage 0.1164 mW: pass
  handoff: PASS, 30 files and manifest.tsv in build/handoff

The worst flat setup path, closed and recovered, is ``gb_op_data[177]`` into
``u_ctrl.u_op_skid.out_data[177]`` (+12.1 and +11.8 ps), and the worst flat hold
path at FF is the scan input of ``u_ctrl.u_drain_buffer.g_place[5].value[37]``
(+8.7 ps). The closed levels and the tile's recovery gave the same figures as in
the first attempt.

Leakage at TT before and after, all from this run
-------------------------------------------------

=================== ============================= ============================== ==================
Level               Vt mix, closed / recovered     Leakage, layout tool (mW)     Sign-off power (mW)
=================== ============================= ============================== ==================
tile                4.8 / 1.6% SLVT, 80.3 /        0.0188 / 0.0090               0.0215 / 0.0098
                    91.0% RVT
top's own cells     3.3 / 1.1% SLVT, 92.9 /        0.0135 / 0.0080               0.0181 / 0.0093
                    97.1% RVT
all levels          4.7 / 1.5% SLVT, 81.1 /        0.2395 / 0.1164               --
                    91.4% RVT
=================== ============================= ============================== ==================

The layout tool's figures are ``make vt-mix`` and ``make eco-record`` (record
``build/eco/leakage_recovery.rst``); sign-off's are the power check of each whole
run, whose goal for the recovered levels is 0.012 mW.

Not run in this run: DRC of the whole die (the deck ran on 36 of the tile's 66
windows and 207 of the top's 1,032), and the clock report on the recovered top,
whose clock tree the ``frozen`` check found unchanged. The sign-off record
(``runs/signoff.csv``) was compared, not renewed: the top's cell area came out
1.8% below the recorded figure, within the check's 2%.

Pictures
--------

``doc/images/tdr_top_small.png`` and ``tdr_top_routed.png`` were drawn from this
run's recovered top by the recipe of ``make top-image-routed``, run by hand with
``build/eco/tdr_top/6_final.def`` and the recovered tile's abstract, which is
byte for byte the closed tile's; ``make top-image-routed
TOP_FINAL=build/eco/tdr_top/6_final.def`` gives the same command.
