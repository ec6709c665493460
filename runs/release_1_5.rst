Release 1.5
===========

Release 1.5 brings the cost of a stop's move between the rings back within the
interface's bound, and signs off both grades from fresh clones. Only the
controller's injector changed, so the tiles' RTL and layout are release 1.4's,
and each grade's top was laid out again.

Cause and fix
-------------

In release 1.4, while a fence is out, every flit exposed at a fenced stop
counted against one deficit per ring, and past the stop's budget each went
after a pad. The budget assumes that the awaited ring's storage up to the stop
is already full of later flits that each brought the stop a half on the other
ring. After a move no flit has, since the moved stop was named only on the
other ring, so the pads began while nothing could be ahead of an awaited half
and halved the rate until the fence came back. ``make stop-moves`` on release
1.4's injector::

  stop_moves: FAIL, the broken run loses 23 flit slots as stop 0 moves ccw>cw, against a bound of 22
  stop_moves: FAIL, the broken run loses 16 flit slots as stop 3 moves ccw>cw, against a bound of 11

The injector (``rtl/tdr_injector.sv``; interface, Descriptor format; plan,
Group buffer depth) now keeps, for each ring and stop, a flag for the other
ring naming the stop at or after the awaited ring's first half for it in the
interval, an ahead count and a deficit:

- At the fence the ahead count starts at 0 where the flag is clear and at 38
  where it is set. It counts every half sent to the stop on the other ring
  while the fence is out.
- The deficit counts the flits exposed at the stop less the pads, per stop
  rather than per ring.
- A flit that names a fenced stop on the other ring goes while the ahead count
  is below 38 or the deficit is within the budget, and otherwise after a pad.
  This holds flits that are not exposed as well, since otherwise exposed flits
  that went on the ahead count past the budget could have the storage filled
  behind them.

What was run on the RTL
-----------------------

- Sign-off's function checks on the mended top (``--only
  lock,design,bench,coverage,mutants``) passed, the pairing run with both of its
  checks included, with every line and branch covered. The 1.2 GHz grade's top
  and the top with ``ERROR`` bit 7 passed their benches as well, and ``make
  pairing-opening`` passed while ``make pairing-opening-broken`` failed as it
  must.
- ``make stop-moves`` now holds each move to the interface's bound, the larger
  of 11 flit slots and 22 - 4 x d, and every unit to at most 8 cycles without
  a send. New units take each stop from both rings back to its side of the
  split, the only ones in the run that send pads. ``make stop-moves-broken``
  runs release 1.4's injector (a patch, so CI needs no history) and must fail.
  Both are CI steps.
- The Murphi model ``pairing.m`` has the ahead counts, flags and per-stop
  deficits, and two new switches: holding only exposed flits fills the
  program-order group, and starting every ahead count at 0 fills the pairing
  group (``model/murphi/README.rst``).

Flit slots lost at each move, with rounds of 16 flits and every group ready
(``make stop-moves-compare``):

====== ===================== ===== =========== =========== ===========
Stop   Move                  Bound Release 1.3 Release 1.4 Release 1.5
====== ===================== ===== =========== =========== ===========
0      to the clockwise ring 22    22          23          22
1      to the clockwise ring 18    18          21          18
2      to the clockwise ring 14    14          18          14
3      to the clockwise ring 11    10          16          10
4      to the clockwise ring 11    6           12          6
5      to the clockwise ring 11    2           7           2
5      to the other ring     11    0           5           1
====== ===================== ===== =========== =========== ===========

Stops 6 to 11 mirror stops 5 to 0, and every other move costs nothing with
each injector. Release 1.5's move of stop 5 or 6 away from its nearer ring
costs the fence's slot, which release 1.3 did not send. Each injector keeps
2000 ring flits per 1000 cycles with the split fixed. Where a stop named on both
rings goes back to its side, release 1.5 sends 5 to 19 pads and goes at most
5 cycles without a send.

Sign-off's mutants of the top caught 28 of 30 (one more proved equivalent) and
20 of 20. The pad condition
with ``~a_waits`` inverted survives the bench, since without pads a held flit
waits for the fence, which changes only the rate. ``make stop-moves`` fails on
it: 32 cycles without a send where stop 11 goes back to the counterclockwise
ring (a copy of the injector with the mutation, run by hand). The other is the
adder's known survivor, which ``make mutant-proof`` proves equivalent.

Builds
------

Each grade was built from a fresh clone of ``812341e`` beside the project, with
``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` (1.0 GHz grade) and
``make signoff GRADE=1g2 FLOW_THREADS=4 SIGNOFF_FLAGS=--record``, the two side
by side. The tiles' RTL and flow are unchanged, so their layouts are release
1.4's. Both tops were laid out again, and the top's own cells grew from 9,561
to 11,250 synthesized (22,507 placed) in the 1.0 GHz grade.

Results of the whole sign-offs that ran:
======================== ============ ======== ======== ===========================================
Level                    Verdict      Setup SS Hold FF  Note
======================== ============ ======== ======== ===========================================
``tdr_tile``             SIGNOFF PASS                   unchanged layout
``tdr_tile_eco``         SIGNOFF PASS                   unchanged layout
``tdr_tile_1g2``         SIGNOFF PASS                   unchanged layout
``tdr_top``              SIGNOFF FAIL +16.7 ps +9.5 ps  timing audit past its hour
``tdr_top_1g2``          SIGNOFF FAIL +9.9 ps  +6.5 ps  timing audit past its hour; first build
``tdr_top``, again       SIGNOFF PASS +16.7 ps +9.5 ps  ``patience = 3``, alone on the machine
``tdr_top_eco``          SIGNOFF PASS +16.7 ps +9.3 ps  ``patience = 3``, alone on the machine
``tdr_top_nonfinite``    SIGNOFF PASS +16.7 ps +9.3 ps  ``patience = 3``, the only sign-off running
``tdr_top_1g2``, rebuilt SIGNOFF PASS +15.9 ps +6.5 ps  built from ``c198950``
``tdr_tile_1g2_eco``     SIGNOFF PASS +19.2 ps +11.6 ps unchanged layout
``tdr_top_1g2_eco``      SIGNOFF PASS +13.5 ps +5.1 ps  recovery from ``a05b121``
======================== ============ ======== ======== ===========================================

The 1.0 GHz grade's top was then run again with ``patience = 3`` (the clone
brought to ``37a891a``, which changes only the top configurations), the only
whole sign-off on the machine (the ECO of ``ERROR`` bit 7 was built beside it). Its
audit took 57 minutes::

  PASS  clocks       16 of 16 items passed, 3431 s
  PASS  sdc          23 of 23 items passed, 3436 s
  SIGNOFF PASS tdr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The 1.0 GHz grade's recovered top followed, alone as well, and passed; its
audit took 83 minutes (``sdc`` at 4980 s). Its project checks (flat timing
among them) were stopped as they began, for lack of time, and were not run.

A later session, with the clone brought to ``c1b5921`` (documents only since
``37a891a``), ran the ECO'd top of ``ERROR`` bit 7 with ``make
nonfinite-signoff``. It passed, its audit taking 95 minutes (``sdc`` at 5702
s) beside the 1.2 GHz grade's top layouts, the recovered levels' checks and flat-timing probes::

  PASS  sdc          23 of 23 items passed, 5702 s
  SIGNOFF PASS tdr_top_nonfinite: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Its mutants kept the two survivors of the closed top. The project checks of the
1.0 GHz grade's recovered levels (``make eco-checks eco-clock-report``) and of
the ECO'd top (``make nonfinite-checks``) then passed, and both hand-offs were
made (``make handoff HANDOFF_FROM=eco``, 30 files, and ``HANDOFF_FROM=nonfinite``,
29 files, each level's sign-off verdict PASS):

- recovered: scan flush of 4 and 52 chains, flat timing +14.7 ps of setup at SS
  and +9.2 ps of hold at FF (shift +427.6 ps), Vt mix (tile 2.0% SLVT, top
  1.8% SLVT; leakage of all levels 0.1414 mW at TT) and the clock report (tile
  pins within 1.9 ps, port registers within 20.0 ps of the mean);
- ECO'd top: scan flush of 52 chains, reset check (6 control outputs known for
  256 cycles after reset), flat timing +15.1 ps of setup at SS and +8.4 ps of
  hold at FF, the clock report and the Vt mix.

In their first runs both tops passed every check except ``clocks``, ``sdc``,
``constrained`` and ``exceptions``, which share one timing audit per mode and
corner::

  ERROR sdc          0 of 1 items passed, 3966 s
        error run: openroad had not finished after 60 minutes (patience = 3
        triples every time-out); see build/signoff/tdr_top_1g2/timing/func/SS/audit.log

The 1.0 GHz grade's top ran beside the 1.2 GHz grade's, the benches, the
layout of both tops and the model checks (a load of about 36 on 15 cores). The
1.2 GHz grade's top ran beside the other grade's project checks and recovery
layout and, for its first 35 minutes, its own DRC. The audit is a single
thread. It reads every port of the top before and after the constraints'
exceptions, 3,911 of them each time, and when the hour was up it had done the
first pass and 79% of the second. Alone on the machine it takes about an hour
(below). Release 1.4's top audits had finished within the hour. On the
synthesized netlists, with no parasitics, OpenSTA took 16% longer to time
release 1.5's top than release 1.4's (2.85 against 2.44 s) and 5 to 10% longer
for each port's paths, in line with the 18% more cells. Every top
configuration now sets ``patience = 3``, which sign-off's help gives for a
large design.

The 1.0 GHz grade's recovered top was laid out, and the metal-only ECO of
``ERROR`` bit 7 was made again on it (``make nonfinite-eco``): 52 spares (3
flip-flops, 47 gates and 2 hold buffers) at most 31.6 um from their inputs, 135
nets routed again, and +17.3 ps of setup at SS and +10.2 ps of hold at FF in the
layout tool's reading. Neither was judged by sign-off.

Project checks on the closed levels (``make signoff``'s step after the top):

- 1.0 GHz grade: scan flush (52 chains), reset check, Vt mix (top 5.6% SLVT,
  88.4% RVT), floorplan checks, clock report and ``make mutant-proof`` passed.
  Flat timing passed at +16.9 ps of setup at SS and +9.5 ps of hold at FF.
- 1.2 GHz grade: the same checks passed, and ``make drain-equivalence``, except
  flat timing, which misses setup at SS by 4.8 ps at six endpoints behind
  ``gb_drain_ready`` (``slot_parity[3]`` and others in the slot table, and the
  drain buffer's ``read_ptr[2]``). Hold passed at +8.7 ps at FF.

The 1.2 GHz grade's miss::

  u_ctrl.u_slot_table.slot_parity[3]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R) 1196.41 1201.19   -4.79 (VIOLATED)

Sign-off reads the same path at +9.9 ps. It counts the input budget from
``reset_stop_n[5]`` at 462.9 ps, while flat timing counts it from a tile's
register at 477.6 ps, 14.7 ps later. The grade's routed ECO allows 9 ps for that
difference (``constraints/tdr_top_1g2.route_eco.sdc``), and its last reading
ended 6.4 ps short of its own aim on these paths, which are all SLVT and carry a
hold buffer, in the window of about 20 ps that the global-buffer inputs have
between setup and hold.

The 1.2 GHz grade's inputs behind ``gb_drain_ready``
----------------------------------------------------

Into each of the six registers the longest path from ``gb_drain_ready`` is
also its shortest, through SLVT gates that the routed ECO could not make
faster, and the grade's hold repair had put a hold buffer before most of them.
Flat timing of the first build, at SS, through ``slot_parity[3]``::

  gb_drain_ready (in), input72 (BUFx6f SL), AND2x2 SL, AND3x2 SL, AND3x2 SL, INVx1 SL, AO33x2 SL,
  hold_eco_717657 (BUFx2 SL, 20.1 ps), slot_parity[3] (SDFHx2 R, setup 17.4 ps)    slack -4.79 ps

Sign-off's reports gave these registers 23.9 to 31.7 ps of hold at SS and 17.7
to 22.8 ps at FF, and flat timing 20.0 to 25.1 ps at FF, while the
routed ECO's own reading gave them 12.6 to 19.1 ps, the worst of its corners:
its hold repair had spent setup on hold that sign-off did not need. A buffer
before a register's clock pin, the other way to move setup into hold, moved
its clock by about 20 ps at SS, past the plan's 30 ps bound on a port
register's skew: the clock report failed on ``read_ptr[2]`` at 33.7 ps from
the mean in a trial build that kept it.

Trials of the step, each a rebuild of the grade's top in the same clone from
placement (about 9 minutes, the same result each time for the same inputs),
judged in the routed ECO's reading and, where noted, by flat timing on the
flow's extraction of the top:

- one buffer before the clock pin, hold kept at the repair's 10 ps: no register
  could take one (``slot_parity[3]``: hold 16.2 ps fell to 2.7 ps with the
  fastest buffer);
- the same with a hold margin of 0 ps: seven registers took a buffer, flat
  timing passed (+6.3 ps of setup, +6.8 ps of hold at FF), but the clock report
  failed (``read_ptr[2]`` 33.7 ps from the mean at SS, against 30 ps);
- the same, kept within 25 ps of the controller registers' mean: none kept,
  since a buffer moved each register by about 20 ps at SS;
- lower-threshold twins of the registers first: six made faster, 4 ps each,
  ``slot_parity[3]`` still at +7.2 ps against the 11 ps target;
- faster gates on the path as well: ``read_ptr[2]`` from +7.1 to +19.1 ps;
- hold buffers of the earlier repairs taken out as well: the step as committed.

The grade's hold repair now ends with ``flow/tdr_top_1g2/input_register_eco.tcl``
(commit ``c198950``). Each register behind a global-buffer input that is below
11 ps of setup in the ECO's reading gets, in turn, a lower-threshold twin of
itself, faster twins of the gates of its path, the earlier hold buffers of its
path taken out, and a later clock within 25 ps of the controller registers'
mean, each step kept only where setup rises and hold stays at or above 0 ps in
that reading. In the build from ``c198950`` it made six registers and two
gates faster and took out the hold buffers before ``slot_parity[3]`` and
``[13]``; the one before ``slot_parity[12]`` went back, since without it hold
read -2.8 ps, and no register kept a later clock. Flat timing on the flow's
own extraction of that top (sign-off's extraction of the tile) then read::

  flat-timing func slow: setup 0.0040 ns (TNS 0.0000), hold 0.0095 ns (TNS 0.0000); ...: pass
  flat-timing func fast: setup 0.1088 ns (TNS 0.0000), hold 0.0077 ns (TNS 0.0000); ...: pass

with ``slot_parity[12]`` the worst setup (+4.03 ps) and the operand skid's
``out_data[86]`` the worst hold at FF (+7.74 ps). The clock report passed at
every corner (port registers at most 18.4 ps from the mean at SS).

The grade's levels were then built again in the same clone, brought to
``c198950`` (``make top-final top-views`` and the recovery, ``GRADE=1g2
FLOW_THREADS=4``; the tiles are unchanged), and signed off one at a time. The
closed top passed its whole sign-off, its audit taking 83 minutes (``sdc`` at
4994 s)::

  PASS  sdc          23 of 23 items passed, 4994 s
  SIGNOFF PASS tdr_top_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup at SS read +15.9 ps (``desc_skid.skid_data[5]`` from ``gb_desc_data[5]``,
then ``slot_parity[12]`` at +16.2 ps), hold +6.5 ps at FF
(``op_skid.out_data[86]``) and +12.2 ps at SS (``slot_parity[13]``), and shift
+319.1 ps of setup. The grade's closed checks (scan flush of 52 chains, reset
check, Vt mix, floorplan checks, clock report, bump list, ``make mutant-proof``
and ``make drain-equivalence``) passed, and so did flat timing on sign-off's
files::

  flat-timing func slow: setup 0.0019 ns (TNS 0.0000), hold 0.0112 ns (TNS 0.0000); ...: pass
  flat-timing func fast: setup 0.1073 ns (TNS 0.0000), hold 0.0083 ns (TNS 0.0000); ...: pass

Its worst setup is ``desc_skid.skid_data[5]`` at +1.95 ps, behind a bit of
the descriptor port, which the new step left since its own reading gave it more
than the 11 ps target (+15.9 ps in sign-off, +1.26 ps in flat timing of the
first build), then ``slot_parity[12]`` at +2.17 ps.

The grade's recovered top, first made from this closed top with the recovery's
constraints of release 1.4, was signed off no further: a flat-timing probe on
the flow's extraction of it (``scripts/flat_timing.tcl`` on its netlist and
SPEF with the recovered tile's sign-off files) missed setup at SS::

  flat-timing func slow: setup -0.0054 ns (TNS -0.1771), ...
  flat-timing func slow: setup misses by -0.0054 ns at 155 endpoints

The recovery had taken operand and drain-ready inputs that the routed ECO left
above its margin down to that margin in its own reading (``op_skid.out_data[176]``
from +22.0 to +9.0 ps, read in the top alone), and flat timing reads those
inputs 14.4 ps less (-5.4 ps). Its whole sign-off was stopped a few minutes in.
The recovery now reads the global buffer's inputs with 15 ps more setup budget
(``constraints/tdr_top_1g2.recovery.sdc``, commit ``a05b121``). Made again, it
raised 3,814 cells of the top to a higher threshold and resized 129 (leakage
0.0623 to 0.0124 mW at TT in the layout tool's reading, against 0.0091 mW
before), and the same probe passed::

  flat-timing func slow: setup 0.0036 ns (TNS 0.0000), hold 0.0099 ns (TNS 0.0000); ...
  flat-timing func fast: setup 0.1075 ns (TNS 0.0000), hold 0.0068 ns (TNS 0.0000); ...

Picture
-------

``doc/images/tdr_top_1g2_release_1_5.png`` is the small routed picture that
``make top-image-routed GRADE=1g2`` drew from the 1.2 GHz grade's top built from
``c198950``,
copied under its own name so that release 1.4's pictures stay as their records
give them.

What was not run
----------------

The release bars (sign-off refuses ``--release`` with ``--record``). ``make
signoff`` itself was not run as one target: its steps ran one by one in the two
clones, since the 1.2 GHz grade's top had to be built again between them. The
1.2 GHz grade's recovered top was signed off last, its audit taking 110 minutes
(``sdc`` at 6602 s); its project checks then passed (scan flush of 4 and 52
chains, flat timing +3.5 ps of setup at SS and +8.7 ps of hold at FF, Vt mix with
all levels' leakage 0.1610 mW at TT, clock report), and ``make handoff
GRADE=1g2 HANDOFF_FROM=eco`` collected 30 files, each level's verdict PASS. The
clones' ``--record`` rows of every top are in ``runs/signoff.csv``; the tiles'
figures did not change.
