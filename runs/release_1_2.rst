Release 1.2
===========

Release 1.2 is the 1.0 GHz grade with spare cells in both levels' base layers
(``runs/spares.rst``) and ``ERROR`` bit 7 made as a metal-only ECO on the
recovered top (``runs/nonfinite_eco.rst``). Version 1.2 is commit ``0ead7cb``.

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
``0ead7cb``, with an empty build folder and an empty ``HOME``, from
START. It ended at END after DURATION, in at most MEMORY, with exit status
STATUS: every step ran, and all passed but the flat timing of the closed base.
The clone stood outside the project's parent folder, so each sign-off's lock
check had nothing to compare and read N/A. ``signoff lock`` in a clone of the
same commit beside the project gave LOCK PASS (16 locked files equal, 0 pending
rows off the locked list). CI's run of the same commit (below) ran beside it at a
lower priority.

Results
-------

RESULTS_TABLE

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
