Release 1.4
===========

Release 1.4 mends the rest of the pairing deadlock, for a group that uses its
operands in program order, and signs off both grades from clean checkouts. Only
the controller's injector changed, so the tiles' RTL and layout are release
1.3's, and each grade's top was laid out again.

The deadlock and the mend
-------------------------

Release 1.3's injector held back a flit whose half left its ring before a stop
only if an earlier flit had named that stop on both rings. A group that uses its
operands in program order, with 40 places, can wait instead for a half that came
alone on one ring. The flits after it bring it halves on the other ring and
leave the first ring before its stop, so they hold no place behind the awaited
half and fill its buffer. The locked bench's pairing run now ends with
``check_program_order``. On release 1.3's injector (``6d7d997``), sign-off's
bench read::

  fail run/test=pairing: ... stop 1 never received the counterclockwise half
  that comes next in its program: 40 flits held, 1 rounds open, 0 descriptors
  and 8 flits not sent, 152 drained

The mend (interface, Descriptor format and contract rule 4; plan, Group buffer
depth) is in ``rtl/tdr_injector.sv`` alone:

- The injector keeps the stops that each ring's halves named since the last
  fence, and a flit exposed at a stop that the other ring named waits for a
  fence. This covers an awaited half that came alone as well as a pair.
- Behind the fence, exposed flits go within a budget for the stop, the rest of
  the 38 places once the opposite ring's storage up to the stop is counted
  (3 x s for a counterclockwise half, 33 - 3 x s for a clockwise one). Beyond it
  each goes after a pad, a placeholder on both rings that holds its place.

Fencing every exposed flit until the fence came back would have stopped the
injector for a round trip (at least 24 cycles) at every stop move, which is why
the budget and the pads are there. The first version counted pads down only to
zero, so at a stop with a budget of 0 it sent nothing but pads until the fence
returned; ``make stop-moves`` showed it (27 flit slots lost at stop 0's move,
no flit sent for 27 cycles), and the count now starts at 1, so a pad lets one
flit go.

What was run on the RTL
-----------------------

- Sign-off's function checks on the mended top (``--only
  lock,design,bench,coverage,mutants``): every bench run passed, the pairing run
  with both of its checks included; every line and branch covered. The 1.2 GHz
  grade's top and the top with ``ERROR`` bit 7 (``make
  signoff-bench-top-nonfinite``) passed their benches as well.
- ``make pairing-opening`` passed, and ``make pairing-opening-broken`` failed as
  it must. On release 1.3's injector the patched bench of ``make
  pairing-opening`` passes, since its third form leaves stop 1 named on both
  rings, which makes that injector fence before ``check_program_order``; the
  unpatched bench fails as above.
- ``make stop-moves`` (new) moves each stop between the rings in both
  directions, with rounds of 16 flits and every group ready, and counts the flit
  slots lost around each move. Both injectors keep 2000 ring flits per 1000
  cycles with the split fixed.

====== ===================== ====================== =====================
Stop   Move                  Release 1.3            Release 1.4
====== ===================== ====================== =====================
0      to the clockwise ring 22                     23 (20 pads, 1 fence)
1      to the clockwise ring 18                     21
2      to the clockwise ring 14                     18
3      to the clockwise ring 10                     16
4      to the clockwise ring 6                      12
5      to the clockwise ring 2                      7
5      to the other ring     0                      5
====== ===================== ====================== =====================

Stops 6 to 11 mirror stops 5 to 0, and every other move costs nothing on both
injectors. The interface gave 22 cycles at half rate for a move; the previous
injector already lost 22 flit slots, 44 cycles at half rate, since the halves
still on their way through the other ring pass the shared eject register at
half rate. The interface now gives the measured table, and ``make stop-moves``
fails above 23 flit slots.

Sign-off's mutants of the top caught 27 of 30 and 20 of 20. Two survivors are in
the new logic. The pad condition with ``~a_waits`` inverted keeps the bench's
rates, since it only stalls exposed flits until the fence is back; ``make
stop-moves`` fails on it (27 flit slots at stop 0). The reset value of the
counterclockwise fence flag at 1 is rewritten in the first cycle out of reset,
before any fence can be out, and no test can see it. The third is the adder's
known survivor, which ``make mutant-proof`` proves equivalent.

The 1.2 GHz grade's recovery
----------------------------

On release 1.3's closed levels of the grade (a copy of the Run 5 build), the
recovered top missed setup by 5.1 ps at ``grp_eject_ready[2]`` into stop 2's
tile and hold by 0.05 ps at ``gb_desc_data[9]``. The recovered tile's setup at
that pin had grown from 128 to 159 ps: its recovery reads the group inputs
against the top's 334 ps plus the top's own part, taken as 59 ps from an earlier
reading, while the closed levels' sign-off reports give 79.4 ps for
``grp_eject_ready`` (tile 61.7 ps and top 32.3 ps of slack) and 127 to 135 ps
for the inject inputs. ``constraints/tdr_tile_1g2.recovery.sdc`` now has those
figures rounded up. The hold miss at the descriptor input was not changed: the
closed top had only +0.3 ps there, and in release 1.4's build the recovered top
passed hold.

Builds
------

Each grade was built from a fresh clone of the repository, beside the project,
with a build folder of its own. The checkouts had no locked files beside them, so
sign-off's ``lock`` check read N/A there; ``signoff lock`` in the project passes.

- 1.0 GHz grade: ``make signoff FLOW_THREADS=8`` on ``4e98fdb``, first with
  ``SIGNOFF_FLAGS="--release --record"``, which sign-off refuses ("CI and
  releases compare figures with the record"), so that pass built every stage
  and judged nothing. ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` then
  ran on ``dcf88a5`` with the stages kept (only sign-off configurations and
  documents had changed).
- 1.2 GHz grade: the layout targets at 4 threads, then ``make signoff GRADE=1g2
  FLOW_THREADS=4 SIGNOFF_FLAGS=--record`` on ``4e98fdb``. Both tops failed only
  ``crossings``: their configurations gave the register port's fields scheme
  ``other`` in shift, which release 1.3's build needed, but this build's search
  found no field crossing in shift at all, and an entry that matches nothing
  fails. ``dcf88a5`` removes the entry, and both tops' sign-offs ran again on it.

In the 1.0 GHz grade's first judging pass every level passed but two. Flat
timing of the recovered base missed setup by 0.5 ps at ``gb_drain_data[34]``,
where the recovery had taken the drain output from +68.0 to +58.1 ps in the
top's own sign-off (flat timing reads these outputs about 58 ps lower, against
the tiles' clock). The ECO'd top failed ``electrical``: 8 pins over the slew
limit of 320 ps at SS, the worst ``spare_c4_and2x2_0/B`` at 527 ps, on a base
net driven by an INVxp33 that the patch loaded with two gates 14 um away. Two
changes followed, and the recovery, the ECO and their sign-offs and checks ran
again on ``81f760d`` (the rest was kept):

- ``constraints/tdr_top.recovery.sdc`` reads the global buffer's outputs
  against 30 ps more budget, so the recovery keeps what the closed top gave
  them. Flat timing of the recovered base then passed at +12.0 ps.
- ``eco/spare_eco.tcl`` puts a spare BUFx2 next to the driver of a base net
  that the patch loads past 300 ps in the layout tool's reading. One net took
  one (``spare_c6_bufx2_0``), and its loads read 211 ps and the patch gates
  82 ps. The ECO used 49 spares (3 flip-flops, 43 gates, 2 hold buffers and
  the slew buffer), at most 36.2 um from their inputs, and routed 126 nets
  again.

Results, each level's whole sign-off with ``--record``:

=============================== ============ ========= ========== ====================
Level                           Verdict      Setup SS  Hold FF    Flat timing
=============================== ============ ========= ========== ====================
``tdr_tile``                    SIGNOFF PASS +17.0 ps  +11.3 ps
``tdr_top``                     SIGNOFF PASS +15.5 ps  +9.3 ps    +9.7 ps, +9.2 ps
``tdr_tile_eco``                SIGNOFF PASS +16.1 ps  +11.3 ps
``tdr_top_eco``                 SIGNOFF PASS +16.2 ps  +9.2 ps    +12.0 ps, +9.1 ps
``tdr_top_nonfinite``           SIGNOFF PASS +16.4 ps  +9.2 ps    +11.8 ps, +9.1 ps
``tdr_tile_1g2``                SIGNOFF PASS +24.1 ps  +11.6 ps
``tdr_top_1g2``                 SIGNOFF PASS +9.3 ps   +0.4 ps    +5.2 ps, +2.0 ps
``tdr_tile_1g2_eco``            SIGNOFF PASS +19.2 ps  +11.6 ps
``tdr_top_1g2_eco``             SIGNOFF PASS +9.3 ps   +0.3 ps    +7.0 ps, +1.7 ps
=============================== ============ ========= ========== ====================

Flat timing is the project's script across both levels, setup at SS and hold
at FF. The scan flush (4 and 52 chains), the reset check, the Vt mix, the
floorplan checks, the clock reports and the hand-off checks passed on every
level of both grades, and so did ``make mutant-proof`` and, in the 1.2 GHz
grade, ``make drain-equivalence``. The 1.2 GHz grade's top took its fence away
before the tree as in release 1.3, and its tree read 19.8 ps of skew in
sign-off.

What was not run: the release bars, since sign-off refuses ``--release``
together with ``--record``; sign-off's ``lock`` check inside the clones (no
locked files beside them), which ``signoff lock`` covers in the project; and
``make stop-moves`` on the netlists, which runs on the RTL only.
