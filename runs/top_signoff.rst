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
