Tile sign-off
=============

The routed tile of the flow run (``ACC_DEPTH`` 14, build folder ``tdr_tile``)
went through two whole sign-off runs, every mode at the slow, typical and fast
corners with extracted parasitics. Both read a copy of the tile's configuration
with the ``[files]`` and ``[[allow]]`` entries below added, and an earlier copy
of ``designs/tdr_tile.json`` that lacked its ``flow`` and ``goal`` entries. The
first run took 18 min on its own on the machine, the second 22 min.

First run
---------

Every check of the layout, timing and function passed. Two failed on the
configuration alone:

::

  FAIL  structure    5 of 6 items passed, 64 s
          fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": ccw_out_mask[11], cw_out_mask[11]
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tdr_tile: run once with --record, and commit it
  SIGNOFF FAIL tdr_tile (not signed off): 26 passed; failed: structure, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A stop shifts the destination mask right by one as it forwards a flit, so bit
11 of ``cw_out_mask`` and ``ccw_out_mask`` is always 0. Both are now listed
under ``[[allow]]`` with that reason. The record check needs a row of the main
figures in ``runs/signoff.csv``, which the second run wrote with ``--record``.

Figures
-------

============================== ================================================
Figure                         First run
============================== ================================================
setup slack, func              +17.0 ps SS, +87.0 ps TT, +123.2 ps FF
hold slack, func and shift     +27.3 ps SS, +18.0 ps TT, +8.8 ps FF
setup slack, shift             +4,581 ps SS
clock latency, skew            235.8 ps mean at SS, 9.2 ps skew
port-register skew             4.5 ps (sign-off limit 50 ps, plan 30 ps)
clock slew                     36.9 ps at TT (limit 60 ps)
slew and capacitance           no pin over its limit in either mode
cells                          21,257 synthesized (limit 75,000), 25,997 placed
cell area, utilization         3,964.6 um2, 67.9% of 5,890.5 um2 of core
wire                           133,758 um, 245,534 vias, 0 router markers
DRC                            0 markers outside the stock rules (36 of 72 windows)
LVS                            0 opens, 0 shorts, every port labelled
power at TT                    12.84 mW (leakage 0.027 mW), forward test
static IR drop                 0.25% on VDD, 0.26% on VSS (limit 1%)
equivalence, RTL               pass, with ``scan_en`` at 0
gate-level simulation          8 runs on both netlists from 4 starts each, pass
bench, coverage, mutants       pass; 100% of lines and branches; 30 of 30 and
                               20 of 20 mutants caught
crossings                      none in the tile
============================== ================================================

Second run
----------

With the two outputs listed, the second run (``--record``) passed every check
and wrote the main figures to ``runs/signoff.csv``:

::

  PASS  structure    7 of 7 items passed, 95 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tdr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal the first run's. The DRC deck checks 36 of the die's 72
windows in each run, so it was run twice more alone with other draws
(``--seed 2`` and ``--seed 3``). Neither found a marker outside the rules that
stock blocks break (16,009 and 16,270 stock markers, against 15,667 in the
whole run). Which windows the three draws share was not worked out.

The configuration proposed for ``signoff/tdr_tile.toml`` adds only these
entries to the committed one:

::

  [files]
  synth = "build/tdr_tile/synth/tdr_tile.v"
  def = "build/tdr_tile/6_final.def"
  gds = "build/tdr_tile/6_final.gds"

  [[allow]]
  what = "constant_output"
  names = ["cw_out_mask[11]", "ccw_out_mask[11]"]
  reason = "a stop shifts the destination mask right by one as it forwards a flit, so bit 11 of an outgoing mask is always 0"

With the committed ``designs/tdr_tile.json`` it passed design, size, structure
and record when run alone (``--only``), and it has not been run whole.

What sign-off does not cover
----------------------------

The DRC deck runs on a sample of the die's windows, 36 of 72 here. Equivalence
and the RTL check compare the tile with ``scan_en`` held at 0 and leave the scan
outputs out, so the chains rest on our shift simulation and on the shift mode's
timing. Power comes from the testbench's forward test at TT, without glitches.
Hold at the inputs is judged with a minimum input delay of 0 ps, and hold inside
the tile only by the tile alone; flat timing across the top has not been run.

Third run, committed configuration
----------------------------------

The committed ``signoff/tdr_tile.toml`` and ``designs/tdr_tile.json`` were run
in full once more on the same routed tile (build folder ``final_tile_signoff``,
15 min, while the top's run went on beside it). Every check passed, and the
figures lay within the record's 2%:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   macros       the layout holds no macro
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  grid         7 of 7 items passed, 39 s
  PASS  design       14 of 14 items passed, 50 s
  PASS  size         2 of 2 items passed, 58 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  bench        11 of 11 items passed, 88 s
  PASS  coverage     3 of 3 items passed, 97 s
  PASS  crossings    2 of 2 items passed, 159 s
  PASS  equiv        5 of 5 items passed, 180 s
  PASS  rtl          5 of 5 items passed, 212 s
  PASS  parasitics   3 of 3 items passed, 216 s
  PASS  electrical   13 of 13 items passed, 219 s
  PASS  slack        30 of 30 items passed, 225 s
  PASS  corners      11 of 11 items passed, 228 s
  PASS  lvs          7 of 7 items passed, 262 s
  PASS  routing      6 of 6 items passed, 270 s
  PASS  gatesim      16 of 16 items passed, 513 s
  PASS  mutants      2 of 2 items passed, 540 s
  PASS  drc          3 of 3 items passed, 599 s
  PASS  power        3 of 3 items passed, 619 s
  PASS  ir           2 of 2 items passed, 653 s
  PASS  exceptions   3 of 3 items passed, 886 s
  PASS  constrained  19 of 19 items passed, 886 s
  PASS  clocks       10 of 10 items passed, 886 s
  PASS  sdc          20 of 20 items passed, 889 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tdr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Rebuilt tile, one tie cell for each constant output
---------------------------------------------------

The top's LVS found 12 shorts because the two constant mask outputs shared one
tie cell inside the tile. The tile was rebuilt with a tie cell for each (the
hook ``flow/tdr_tile/port_ties.tcl`` after the floorplan). Its first whole run
(build folder ``signoff/tdr_tile``) then failed two checks that the shared tie
had hidden:

::

  FAIL  structure    6 of 7 items passed, 55 s
          fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
  FAIL  electrical   12 of 13 items passed, 162 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: grp_eject_ready

The tie that held the scan outputs low until the chains were stitched had been
kept alive by the mask outputs. Left with no load, it kept the net name
``scan_out[0]``, and the netlist written from the layout then drove that port
twice. Stitching now removes a tie that it leaves unloaded. The second miss came
from placement's repair, which in this run left ``grp_eject_ready`` on an OR2x6
with no buffer. The hook after the tree now puts a buffer at every input port
that lacks one (one port in this run). A tie cell and its net also take
different names now, since the gate-level check's netlist reader refused an
instance and a wire of one name.

The next run passed every check but ``record``, since the power at TT moved by
2.7% (12.495 mW against 12.842 mW). It was run again with ``--record`` to renew
``runs/signoff.csv``, and the tile was then rebuilt once more, to the same
database, when the stage stamps began to cover the hook scripts. The GDS is
streamed with the time in its header, so the last whole run was made on that
GDS (35 min, beside the top's layout run):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 22 s
  PASS  grid         7 of 7 items passed, 35 s
  PASS  size         2 of 2 items passed, 55 s
  PASS  design       14 of 14 items passed, 60 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  bench        11 of 11 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 93 s
  PASS  crossings    2 of 2 items passed, 145 s
  PASS  equiv        5 of 5 items passed, 155 s
  PASS  parasitics   3 of 3 items passed, 174 s
  PASS  electrical   13 of 13 items passed, 175 s
  PASS  slack        30 of 30 items passed, 184 s
  PASS  corners      11 of 11 items passed, 186 s
  PASS  rtl          5 of 5 items passed, 213 s
  PASS  mutants      2 of 2 items passed, 217 s
  PASS  routing      6 of 6 items passed, 233 s
  PASS  lvs          7 of 7 items passed, 255 s
  PASS  gatesim      16 of 16 items passed, 425 s
  PASS  power        3 of 3 items passed, 479 s
  PASS  ir           2 of 2 items passed, 525 s
  PASS  drc          3 of 3 items passed, 544 s
  PASS  exceptions   3 of 3 items passed, 788 s
  PASS  clocks       10 of 10 items passed, 788 s
  PASS  constrained  19 of 19 items passed, 788 s
  PASS  sdc          20 of 20 items passed, 790 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tdr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

============================== ================================================
Figure                         Rebuilt tile, last whole run
============================== ================================================
setup slack, func              +20.5 ps SS, +91.9 ps TT, +127.6 ps FF
hold slack, func and shift     +18.5 ps SS, +10.6 ps TT, +5.6 ps FF
setup slack, shift             +4,603 ps SS
clock latency, skew            237.5 ps at SS, 21.5 ps skew
port-register skew             9.8 ps (sign-off limit 50 ps, plan 30 ps)
clock slew                     41.2 ps (limit 60 ps)
cells                          21,264 synthesized, 25,249 placed
cell area, utilization         3,897.1 um2, 66.8% of 5,890.5 um2 of core
wire                           132,350 um, 243,125 vias, 0 router markers
DRC                            0 markers outside the stock rules (36 of 72 windows)
power at TT                    12.50 mW (leakage 0.022 mW), forward test
static IR drop                 0.30% (limit 1%)
bench, coverage, mutants       pass; 100% of lines and branches; 30 of 30 and
                               20 of 20 mutants caught
============================== ================================================

Hold at FF fell from +8.8 to +5.6 ps with this layout. The flow repairs hold
to a 10 ps margin by its own reading after the tree, and sign-off reads 5.6 ps
at FF on the routed tile. The difference was not looked into.
