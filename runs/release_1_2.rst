Release 1.2
===========

Release 1.2 is the 1.0 GHz grade with spare cells in both levels' base layers
(``runs/spares.rst``) and ``ERROR`` bit 7 made as a metal-only ECO on the
recovered top (``runs/nonfinite_eco.rst``). Version 1.2 is commit ``0ead7cb``.

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
``0ead7cb``, with an empty build folder and an empty ``HOME``, from
17:39:01. It ended at 18:50:56 after 1 h 11 min 55 s, in at most 8.7 GB, with
exit status 2: every step ran, and all passed but the flat timing of the closed
base.
The clone stood outside the project's parent folder, so each sign-off's lock
check had nothing to compare and read N/A. ``signoff lock`` in a clone of the
same commit beside the project gave LOCK PASS (16 locked files equal, 0 pending
rows off the locked list). CI's run of the same commit (below) ran beside it at a
lower priority.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 66 8

   * - Step
     - Result
     - Pass
   * - tile, whole sign-off
     - SIGNOFF PASS, 27 checks, release bars; setup +17.6 ps SS, hold +10.4 ps FF, IR 0.31%, leakage 0.0259 mW at TT
     - yes
   * - top, whole sign-off
     - SIGNOFF PASS, 29 checks, release bars; setup +7.6 ps SS, hold +9.0 ps FF, IR 1.19%, power 162.8 mW, leakage 0.0291 mW
     - yes
   * - scan shift, reset check
     - 52 chains of the top flushed, the tile's 4 in its sign-off step; 6 reset runs, RTL, synthesized and routed
     - yes
   * - Vt mix
     - tile 5.8% SLVT, 79.1% RVT, 0.0223 mW at TT; top 6.2%, 90.7%, 0.0223 mW; all levels 5.8%, 79.9%, 0.2894 mW
     - yes
   * - floorplan checks, bump list
     - both clean, tile at 63.9% placed; committed bump list equals a fresh one
     - yes
   * - clock report
     - tile pins 1.4 / 1.5 / 1.2 ps apart at SS / TT / FF; controller 8.1 / 8.6 / 9.2 ps before the tiles (limit 30)
     - yes
   * - flat timing, closed
     - setup -0.1 ps SS at gb_op_data[225]; hold +16.1 ps SS and +9.0 ps FF; shift mode met
     - no
   * - mutant proof
     - PASS by k-induction at depth 6, 10 s
     - yes
   * - tile recovery
     - 2,968 swaps, 167 resizes; setup 15.49 to 14.87 ps SS, hold 12.12 ps FF, 0.022255 to 0.010169 mW TT
     - yes
   * - top recovery
     - 1,002 swaps, 68 resizes; setup 7.63 to 7.69 ps SS, hold 10.01 ps FF, 0.021938 to 0.013340 mW TT
     - yes
   * - tile ECO, whole sign-off
     - SIGNOFF PASS, 28 checks, frozen included; setup +17.4 ps SS, hold +11.5 ps FF, leakage 0.0110 mW (goal 0.012)
     - yes
   * - top ECO, whole sign-off
     - SIGNOFF PASS, 30 checks, frozen and record included; setup +8.8 ps SS, hold +9.0 ps FF, IR 1.19%, leakage 0.0185 mW (goal 0.022)
     - yes
   * - ECO checks
     - 4 and 52 chains flushed; reset on both recovered netlists; Vt tile 1.9% SLVT, top 3.8%, all levels 0.1365 mW; flat timing setup +1.0 ps SS, hold +19.8 ps SS and +9.0 ps FF; clock report PASS
     - yes
   * - hand-off of the recovered base
     - 30 files and manifest, both verdicts PASS
     - yes
   * - ECO of bit 7
     - 40 gates and 3 flops on spares, 2 spare buffers for hold, 121 nets routed again, 88,054 cells unchanged; setup 6.97 to 7.01 ps SS, hold 10.01 ps FF; crossing flops named
     - yes
   * - ECO'd top, whole sign-off
     - SIGNOFF PASS, 30 checks: frozen (0 changes to base layers, pins, outline, ports), goals (0 cells added, removed, moved, resized), equiv against the patched synthesis, bench (12 runs), coverage, mutants 29 of 30, crossings, record; setup +10.6 ps SS, hold +9.0 ps FF, leakage 0.0185 mW
     - yes
   * - ECO'd checks
     - 52 chains flushed; reset check; flat timing setup +0.9 ps SS, hold +19.7 ps SS and +9.0 ps FF, shift met; clock report PASS; Vt 3.8% SLVT, 95.0% RVT, 0.0145 mW
     - yes
   * - hand-off of release 1.2
     - 29 files and manifest in build/handoff_nonfinite, both verdicts PASS
     - yes

The closed base's flat timing reads ``gb_op_data[225]`` into
``u_ctrl.u_op_skid.out_data[225]`` at -0.1 ps of setup at SS, where the top's
own sign-off reads +7.6 ps; it is the one open item (``tb/pending``), with its
cause and the three attempts in ``runs/spares.rst``. Every figure of the run
equals that of the build in which the spare base was closed, as the flow repeats
exactly at a fixed thread count.

The 1.2 GHz grade
-----------------

No file that the 1.2 GHz grade's stages or sign-off read changed between
release 1.1 (``4245e9f``) and ``0ead7cb``: the RTL, the tile's and the top's flow
configurations and hooks, the grade's own flow folder, constraints, sign-off
configurations and design files, and the tools' scripts that its stages source
are equal. The spare hooks and settings stand in ``flow/spares/``, which only
the 1.0 GHz grade passes to the flow. ``make -n GRADE=1g2 tile-final top-final
tile-views top-views tile-signoff top-signoff tile-eco top-eco`` in fresh clones
of both commits, at one path and with empty build folders, printed the same 67
commands (equal files, sha256 ``12de4865...``). So the 1.2 GHz grade was not
signed off again, and release 1.1's record stands.

Release 1.0
-----------

Release 1.2 changed the 1.0 GHz grade's base, so release 1.0 is rebuilt from its
own commit: ``git checkout c09bb23``, then ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--release`` with an empty build folder (``runs/release.rst``).
The routing figures of release 1.0 in ``runs/spares.rst`` come from a build of
``1a18655``, the last commit before the spares, whose 1.0 GHz grade expands as
at ``c09bb23``; that build was not signed off again.

CI
--

``.ci/run`` on a fresh clone of ``0ead7cb``, with an empty ``HOME`` and a plain
build folder, passed 17 of 17 steps in 36 min 27 s, beside the release run. The
new step ``signoff-bench-top-nonfinite`` (the patched model's tests, the patched
cases against the patched generator, and lock, design and bench of the ECO's
configuration on the patched copies) took 66 s; the 1.2 GHz grade's top's
source checks (1,106 s) and the 1.0 GHz grade's (550 s) took most of the run.
The tile's placement in CI now carries the spares, and its floorplan check
passed at 63.9% utilization with the spare flip-flops on the chains.
