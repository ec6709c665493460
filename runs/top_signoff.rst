Top sign-off
============

The routed top went through two whole sign-off runs, every mode at the slow,
typical and fast corners with extracted parasitics, each on its own copy of the
top's configuration with the additions below. The first read the trial run's
database (``top_back/run1``) and took 121 min on 4 cores, of which the DRC deck
took 74 min on 205 of the die's 1,025 windows. The second read the flow run
(``tdr_top``). Both read the routed tile's abstract, timing views and GDS as the
tile's flow wrote them.

First run
---------

Timing, routing, DRC, equivalence, the bench and the gate-level runs passed. Nine
checks failed, seven of them on the configuration or the constraints:

::

  fail unread_input: 44 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], ...
  fail unlisted/func: 24 crossings with no [[crossing]] entry: g_stop[0].u_tile.ccw_out_mask[11] (asynchronous) ...
  fail reset/rst_n#2: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
  fail read/func: constraints/tdr_top.func.sdc:32: pin '*u_tile/cw_out_mask\[11\]' not found
  fail endpoints/func: 24 endpoints are unconstrained: g_stop[0].u_tile/ccw_in_mask[11], ...
  fail drop/VSS: 2.5293 % (at most 2), 17.7 mV at input779 (60.939, 245.16)
  fail shorts: 12 shorts: _08777_ to _08927_, _04297_ to _04447_, ...
  fail tdr_tile: no run of its own has judged this GDS
  error run: runs/signoff.csv has no row for tdr_top

The 44 unread inputs are the bits that the interface ignores: ``cfg_addr[1:0]``,
write data above bit 6 (the widest register field) and the reserved descriptor
bits 31 and 63:48. They are now listed under ``[[allow]]``.

The constraints held the tiles' constant mask bits by case analysis with an
escaped pattern (``cw_out_mask\[11\]``), which the layout tool read and
sign-off's timer did not. The 24 mask inputs behind those bits were then left
unconstrained, and the case analysis matched nothing, which failed ``sdc``,
``constrained`` and ``exceptions``. The pattern is now written unescaped
(``*u_tile/cw_out_mask[11]``), which both read. The crossings check takes these
bits as asynchronous inputs, so they are listed as ``static``, with the reason.
The second entry for the resets in shift mode matched nothing, because sign-off
searches only the functional mode for crossings, and it is gone.

The drop on VSS lay on the north strip's last rail, which sat on the die's edge
beyond the reach of the straps (see the top layout record). With the core one
row inside the die it read 0.78% on the second trial.

The 12 shorts are the tile's. Inside the tile ``cw_out_mask[11]`` and
``ccw_out_mask[11]`` are one net on one tie cell, and at the top they lead to two
different neighbours (for stop 1, ``_08777_`` to stop 2 and ``_08927_`` to
stop 0). Each stop joins its two top nets through its own metal, which is a short
in the top's layout although both carry the same constant 0. The top can't mend
this without breaking the netlist's equality with the RTL: the tile needs a tie
cell for each of the two outputs.

Levels needs a passing run of the tile's own on the GDS that the top merges, and
record needs a row of the main figures in ``runs/signoff.csv``, which the second
run wrote with ``--record``.

Second run
----------

The second run read the flow run's database with the configuration that
``signoff/tdr_top.toml`` now holds, and took 115 min on 4 cores, again mostly in
the DRC deck. It wrote the top's row of ``runs/signoff.csv`` with ``--record``.
27 checks passed and two failed:

::

  FAIL  lvs          6 of 7 items passed, 824 s
          fail shorts: 12 shorts: _08777_ to _08927_, _04297_ to _04447_, _08329_ to _08479_, ...
  FAIL  levels       0 of 1 items passed, 0 s
          fail tdr_tile: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL tdr_top (not signed off): 27 passed; failed: lvs, levels; not applicable: frozen, antenna, rebuilt, faults, record

The shorts are the tile's shared tie cell described above. Levels looks for the
tile's own run under ``build/signoff/tdr_tile``, where none was. A third,
partial run (``--only levels,power,ir``) pointed the tile's ``[[macro]]`` at the
tile's passing run in ``tile_back/signoff_full``, whose GDS is the one that the
top merges. Levels then passed, and power counted each tile with the 12.84 mW
of its own run, so the top's grid carries 162.1 mW in all. The drop rose from
0.60% to 1.00% on VDD and from 0.78% to 0.96% on VSS, under the top's 2%.

Figures
-------

Sign-off of the flow run, timing by the tiles' views as given:

================================ ================================================
Figure                           Second run
================================ ================================================
setup slack, func                +26.8 ps SS, +103.1 ps TT, +145.1 ps FF
hold slack, func and shift       +1.8 ps SS, +2.3 ps TT, +1.5 ps FF
setup slack, shift               +454.1 ps SS
worst setup path (SS)            ``gb_drain_ready`` to ``u_ctrl.u_drain_buffer.gb_drain_data[83]``
worst hold path (FF)             ``grp_inject_data[1378]`` to stop 10's ``grp_inject_data[98]``
clock latency, skew              452.9 ps mean at SS, 34.2 ps skew
port-register skew               12.7 ps on ``clk`` (sign-off limit 50 ps, plan 30 ps)
clock slew                       40.4 ps at TT (limit 60 ps)
slew and capacitance             no pin over its limit in either mode
cells                            9,151 synthesized, 21,076 placed
cell area, utilization           3,077.9 um2 of the top's own, 78.8% with the tiles
wire                             218,116 um on M2 to M7, 188,453 vias, 0 router markers
DRC                              0 markers outside the stock rules (205 of 1,025 windows)
LVS                              12 shorts, no open, every port labelled
power at TT                      7.99 mW with the tiles at 0, 162.1 mW with each
                                 tile at its own run's 12.84 mW
static IR drop                   0.60% VDD and 0.78% VSS with the tiles at 0,
                                 1.00% VDD and 0.96% VSS with them (limit 2%)
equivalence, RTL                 pass, with ``scan_en`` at 0
gate-level simulation, bench     pass
mutants                          86.7% of all, 90% of control (6 survivors)
crossings                        51, each under a listed scheme
================================ ================================================

============================ ================== ===============================
Check                        First run          Second run
============================ ================== ===============================
structure                    fail (44 inputs)   pass
crossings                    fail (24 unlisted) pass
sdc, constrained, exceptions fail (pattern)     pass
ir                           2.53% on VSS       0.78% on VSS
lvs                          12 shorts          12 shorts
levels                       fail               fail (pass with the tile's run)
setup slack, SS              +3.7 ps            +26.8 ps
hold slack, FF               +3.4 ps            +1.5 ps
============================ ================== ===============================

What was not run
----------------

Hold at the top has under 2 ps in hand at SS and FF, where the flow repaired
with 10 ps of margin and could not reach it at every end. The worst end at SS,
``u_ctrl.u_drain_buffer.waiting[3]``, hangs on ``gb_drain_ready``, which also
starts the worst setup path. Flat timing reads the worst of these ends 2.9 ps
short (record ``flat_timing``), so a hold ECO on the routed top is the next step
once the tiles' flat misses are settled. It was not run here. The LVS shorts
need the tile rebuilt with a tie cell for each mask output, and the top then
routed on its new views. The DRC deck ran on a fifth of the windows, as sign-off
draws them, not on the whole die. No ``[[fault]]`` of the project's own was
planted at the top.

Third run, on the rebuilt tile, with the routed ECO
---------------------------------------------------

The tile was rebuilt with a tie cell for each constant output and signed off on
its own (record ``tile_signoff``), and the top was laid out again on its views,
with the timing ECO and the trunk trim after detailed routing (record
``top_layout``, ECO setup margin 15 ps). A first run, on this layout before the
routed trunk trim, passed every check but the two pending rows, which sign-off
then asks to remove: LVS found no short and levels found the tile's run. The
run on the trimmed layout, with both rows gone (``--record``, about 50 min with
other work beside it), passed every check:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  design       14 of 14 items passed, 52 s
  PASS  structure    7 of 7 items passed, 60 s
  PASS  grid         7 of 7 items passed, 99 s
  PASS  crossings    9 of 9 items passed, 127 s
  PASS  rtl          6 of 6 items passed, 140 s
  PASS  equiv        6 of 6 items passed, 141 s
  PASS  parasitics   3 of 3 items passed, 145 s
  PASS  electrical   13 of 13 items passed, 147 s
  PASS  slack        36 of 36 items passed, 154 s
  PASS  corners      11 of 11 items passed, 155 s
  PASS  macros       7 of 7 items passed, 185 s
  PASS  bench        14 of 14 items passed, 190 s
  PASS  coverage     3 of 3 items passed, 443 s
  PASS  routing      6 of 6 items passed, 470 s
  PASS  gatesim      20 of 20 items passed, 472 s
  PASS  power        4 of 4 items passed, 577 s
  PASS  ir           2 of 2 items passed, 841 s
  PASS  lvs          7 of 7 items passed, 991 s
  PASS  exceptions   3 of 3 items passed, 1600 s
  PASS  clocks       16 of 16 items passed, 1600 s
  PASS  constrained  19 of 19 items passed, 1601 s
  PASS  sdc          23 of 23 items passed, 1614 s
  PASS  mutants      2 of 2 items passed, 1648 s
  PASS  drc          3 of 3 items passed, 2863 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ================================================
Figure                           Third run
================================ ================================================
setup slack, func                +22.1 ps SS, +105.8 ps TT, +147.8 ps FF
hold slack, func and shift       +16.6 ps SS, +16.4 ps TT, +5.8 ps FF
setup slack, shift               +475.6 ps SS
clock latency, skew              440.1 ps at SS, 61.9 ps over the top's own
                                 registers
port-register skew               16.3 ps (sign-off limit 50 ps, plan 30 ps)
clock slew                       48.0 ps (limit 60 ps)
cells                            9,044 synthesized, 22,749 placed; 264,122 with
                                 the tiles
cell area, utilization           3,174.7 um2 of the top's own, 78.9% with the
                                 tiles
wire                             220,739 um, 190,380 vias, 0 router markers
DRC                              0 markers outside the stock rules
LVS                              clean
power at TT                      157.7 mW with each tile at its own run's power
static IR drop                   0.98% with the tiles' power (limit 2%)
bench, coverage, mutants         100% of lines and branches; 29 of 30 and
                                 20 of 20 mutants caught
================================ ================================================

The one surviving mutant holds ``underflow_carried`` at 0 in the inject adder of
stop 9, lane 1. It can't be seen at the ports: a carry out of rounding that
reaches the exponent needs a normalizing shift of at most two, and the exponent
is then at least that of the larger operand, which is at least 1, so it never
underflows. A k-induction proof of the adder against its mutated copy passed in
about 14 minutes in a scratch folder; the proof is not part of the repository,
and sign-off still counts the mutant as a survivor.

Flat timing on this run's netlists and parasitics missed setup by 18.3 ps at six
``gb_drain_data`` outputs (record ``flat_timing``), which led to the fourth run.

Fourth run, ECO margin 40 ps
----------------------------

The routed ECO's setup margin was raised from 15 to 40 ps for the flat-timing
miss, and the top was laid out again from the same tile (record
``top_layout``). Its whole run (``--record``, about 46 min) passed every check:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 46 s
  PASS  size         2 of 2 items passed, 68 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  design       14 of 14 items passed, 100 s
  PASS  grid         7 of 7 items passed, 139 s
  PASS  crossings    9 of 9 items passed, 156 s
  PASS  rtl          6 of 6 items passed, 207 s
  PASS  parasitics   3 of 3 items passed, 218 s
  PASS  electrical   13 of 13 items passed, 221 s
  PASS  slack        36 of 36 items passed, 224 s
  PASS  corners      11 of 11 items passed, 224 s
  PASS  macros       7 of 7 items passed, 248 s
  PASS  equiv        6 of 6 items passed, 260 s
  PASS  bench        14 of 14 items passed, 323 s
  PASS  coverage     3 of 3 items passed, 536 s
  PASS  routing      6 of 6 items passed, 566 s
  PASS  gatesim      20 of 20 items passed, 568 s
  PASS  power        4 of 4 items passed, 696 s
  PASS  ir           2 of 2 items passed, 890 s
  PASS  lvs          7 of 7 items passed, 1073 s
  PASS  mutants      2 of 2 items passed, 1585 s
  PASS  clocks       16 of 16 items passed, 1723 s
  PASS  exceptions   3 of 3 items passed, 1723 s
  PASS  constrained  19 of 19 items passed, 1724 s
  PASS  sdc          23 of 23 items passed, 1732 s
  PASS  drc          3 of 3 items passed, 2608 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ===================== ======================
Figure                           Third run (15 ps)     Fourth run (40 ps)
================================ ===================== ======================
setup slack, func SS / TT / FF   +22.1 / +105.8 /      +26.0 / +116.3 /
                                 +147.8 ps             +155.0 ps
hold slack, func SS / TT / FF    +16.6 / +16.4 / +5.8  +12.1 / +14.3 / +5.8
setup slack, shift SS            +475.6 ps             +474.6 ps
clock latency, skew at SS        440.1 ps, 61.9 ps     440.3 ps, 61.9 ps
port-register skew               16.3 ps               16.2 ps
clock slew                       48.0 ps               48.1 ps
placed cells, top's own          22,749                22,990
cell area, top's own             3,174.7 um2           3,201.7 um2
wire                             220,739 um            221,334 um
IR drop with the tiles' power    0.98%                 0.98%
power at TT, all levels          157.7 mW              157.7 mW
mutants, all and control         29 of 30, 20 of 20    29 of 30, 20 of 20
DRC, LVS                         clean                 clean
================================ ===================== ======================

Flat timing on this run's netlists and parasitics met setup and hold in both
modes at both corners: +16.6 ps setup at SS and +5.8 ps hold at FF (record
``flat_timing``).

What was not run
----------------

The DRC deck ran on the windows that sign-off draws (a fifth of the die), not
on the whole die. No ``[[fault]]`` of the project's own was planted at the top.
The one surviving mutant's proof of equivalence is not in the repository.
