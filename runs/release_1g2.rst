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

RESULTS
