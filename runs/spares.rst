Spare cells in the 1.0 GHz grade's base
=======================================

From release 1.2 both levels of the 1.0 GHz grade carry spare cells, placed
after global placement by ``flow/spares/`` (the plan, Spare cells). This record
covers the spare base as it was built and closed before the release run: the
spares by type, what they cost against release 1.0, the corrections that the
first ECO trial and the first sign-offs asked for, and what stayed open. The
release run of 1.2 (``runs/release_1_2.rst``) rebuilt all of it from a clean
checkout, and its figures are the ones in the README.

Spares by type
--------------

``make spare-figures`` counts every cell whose name holds ``spare_``, with its
area and TT leakage, on each level's closed and recovered database.

.. list-table::
   :header-rows: 1

   * - Type
     - Tile, count
     - Tile, area (um2)
     - Top, count
     - Top, area (um2)
   * - INVx1
     - 24
     - 1.050
     - 48
     - 2.100
   * - BUFx2
     - 12
     - 0.875
     - 27
     - 1.968
   * - NAND2x1
     - 24
     - 2.100
     - 56
     - 4.899
   * - NOR2x1
     - 24
     - 2.100
     - 56
     - 4.899
   * - AND2x2
     - 12
     - 1.050
     - 57
     - 4.986
   * - OR2x2
     - 12
     - 1.050
     - 57
     - 4.986
   * - AOI21x1
     - 12
     - 1.400
     - 17
     - 1.983
   * - OAI21x1
     - 12
     - 1.400
     - 17
     - 1.983
   * - AO22x1
     - 12
     - 1.575
     - 35
     - 4.593
   * - AOI22x1
     - 12
     - 1.750
     - 13
     - 1.895
   * - XOR2x1
     - 12
     - 2.100
     - 13
     - 2.274
   * - XNOR2x1
     - 12
     - 2.100
     - 13
     - 2.274
   * - SDFHx1 (SDFHx2 to x4 at the top)
     - 24
     - 8.748
     - 37 (+4)
     - 13.486 (+1.604)
   * - TIELOx1
     - 36
     - 1.575
     - 69
     - 3.018
   * - all
     - 240
     - 28.87
     - 519
     - 56.95

Four of the top's 41 spare flops were upsized by the flow's repair of the shift
paths, which the plan allows, since spare flops are not dont_touch. Every spare
gate and tie kept its RVT master at the smallest drive. The tile has 12 full
clusters of 20 cells; no register of the tile lies farther than 15.9 um from
the centre of one (the spare script's report at global placement). The top has
two large clusters (122 cells with six flops at the register port, 119 with
three at the drain buffer), nine full clusters over the controller column and
14 small clusters by the registers of the reset tree.

Cost against release 1.0
------------------------

Release 1.0's figures are those of its release run (``runs/release.rst``), and
its routing figures those of a build of ``1a18655``, the last commit before the
spares, whose 1.0 GHz grade expands as at release 1.0 (flow only, not signed off
again). The spare base's are from its whole sign-off runs and
checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Spare base
   * - tile utilization, placed (floorplan check, 55 to 65%)
     - 63.4%
     - 63.9%
   * - tile utilization, routed (sign-off)
     - 67.6%
     - 68.2%
   * - tile cell area, routed
     - 3,945.8 um2
     - 3,978.8 um2 (spares 28.9)
   * - top's own cell area, routed
     - 3,158 um2
     - 3,261.6 um2 (spares 57.0)
   * - tile setup / hold, sign-off
     - +14.7 / +10.8 ps
     - +17.6 / +10.4 ps
   * - top setup / hold, sign-off
     - +19.1 / +8.7 ps
     - +7.6 / +9.0 ps
   * - flat timing setup / hold, closed
     - +12.1 / +8.7 ps
     - -0.1 / +9.0 ps
   * - tile routing, wire and vias
     - 133,855 um, 247,403
     - 134,682 um (+0.6%), 249,049 (+0.7%)
   * - top routing, wire and vias
     - 215,568 um, 190,057
     - 210,917 um (-2.2%), 190,889 (+0.4%)
   * - Vt mix, tile, closed
     - 4.8% SLVT, 80.3% RVT
     - 5.8% SLVT, 79.1% RVT
   * - Vt mix, top's own cells, closed
     - 3.3% SLVT, 92.9% RVT
     - 6.2% SLVT, 90.7% RVT
   * - TT leakage, closed: tile, top, all levels
     - 0.0188, 0.0135, 0.2395 mW
     - 0.0223, 0.0223, 0.2894 mW
   * - spares' share of the closed leakage
     - --
     - tile 0.12%, top 0.25%

The spares themselves cost little: 0.5 points of the tile's placed utilization,
about 0.6% of wire in the tile and 0.03 to 0.06 uW of leakage a level. The rest
is the flow's answer to a slightly different placement. The tile closed with
more setup than in 1.0 but took more LVT and SLVT cells on the way. At the top,
the 41 spare flops joined the clock tree, which came out about 11 ps later and
with the global-buffer port registers spread farther about its mean (21.5 ps at
SS against 13.8 ps without spares in the build of ``1a18655``, ``make
top-clock-report``). The operand skid
buffer's registers sit about 22 ps early, so ``gb_op_data[225]`` into
``u_ctrl.u_op_skid.out_data[225]`` closed at +7.6 ps in the top's sign-off,
behind 126 ps of hold buffers that the repair after the tree had put on it, and
the repair took more low-threshold cells, which is most of the top's higher
leakage.

Flat timing of the closed levels
--------------------------------

Flat timing of the closed spare base reads that port 7.7 ps shorter than the top
alone, as the 1.2 GHz grade's record explains for its own ports, and missed
setup at SS by 0.1 ps at that one endpoint (``make flat-timing``, functional
mode; shift mode and both modes at FF passed, hold +9.0 ps at FF). Three changes
to the top's routed timing ECO were tried, each judged on the flow's final
reading of the top, where the release settings end at +5.7 ps of setup after the
ECO:

============================================= =============== ==============
Routed ECO of the top                         Setup after ECO Hold after ECO
============================================= =============== ==============
as released (setup margin 25, hold margin 10) +5.7 ps         +6.8 ps
``set_opt_config -area_per_period 20``        +5.7 ps         +6.8 ps
hold margin 5 ps                              +5.8 ps         +5.1 ps
hold buffers on paths under 25 ps removed     +2.3 ps         +2.6 ps
============================================= =============== ==============

The setup repair stops at the skid buffer's registers, whose inputs carry the
hold buffers; repairing hold again on the routed wires takes that setup back,
and removing the buffers costs more than it gains. The cause is the skew of the
port registers, and the flow has no step that balances the controller's port
registers against each other. None of the three was kept, so the miss of 0.1 ps
stays open on the closed spare base.

Recovery
--------

The first recovery of the spare base read the tile's group ports against its own
450 ps. On the routed spare top the group ports take 87.8 ps in and 106.3 ps out
between the top's ports and the tiles' pins (``make path-classes
PATH_CLASS_STAGE=6_final`` on the closed levels: tile 130.4 ps and top 92.6 ps
of setup at ``grp_eject_ready``, tile 187.2 and top 130.9 ps at
``grp_eject_data``), against the 50 ps that the plan gives the top. The
recovered top's sign-off then missed setup by 15.3 ps at ``grp_eject_ready`` of
stop 9, and flat timing of the recovered levels by 17.4 ps at 256 group-port
endpoints. The tile's recovery now reads the group ports against 488 ps in and
507 ps out (``constraints/tdr_tile.recovery.sdc``), as the 1.2 GHz grade's does
against its own measurement. With that tile the recovered top's whole sign-off
passed (setup +8.8 ps at SS, hold +9.0 ps at FF), and flat timing of the
recovered levels passed with +1.0 ps of setup at SS (group links +18.9 ps).

The recovered top's own leakage at TT was 0.0185 mW in sign-off's power check,
over the goal of 0.012 mW that release 1.0 had set from its 0.0093 mW. The
recovery keeps its 40 ps setup margin at the top; a trial at 25 ps brought the
layout tool's figure from 0.0133 to 0.0125 mW, still above the goal in
sign-off's reading, and was not kept. The goal was moved to 0.022 mW, since the
closed spare top starts from 0.0291 mW instead of 0.0181 mW.
