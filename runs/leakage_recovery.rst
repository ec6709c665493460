Leakage recovery
================

The figures of version 1.0 are those of the release run (``runs/release.rst``),
in which the recovery ran on the top with the tile clock trim at both corners,
and after routing also takes back a resize whose new wires couple to a missed
path (first attempt there). The sections below are the runs before it.

The leakage recovery ECO (``make tile-eco tile-eco-views top-eco top-eco-views
eco-checks``) first ran as a trial on copies of the closed databases of the old
outline (tile 56.43 x 110.70 um, die 405.54 x 245.16 um), and then on the closed
databases of the 1.8 : 1 outline, which are those of the clean-checkout run
(``runs/clean_checkout.rst``; the build in which it ran holds the same netlists).
Both levels met the Vt mix before, so the recovery is for leakage alone.

On the 1.8 : 1 outline
----------------------

Figures from ``make eco-record`` (the layout tool, TT leakage from the timing
libraries, slack on the flow's extraction) and from the whole sign-off run of
the recovered tile (``signoff run signoff/tdr_tile_eco.toml --record``, SIGNOFF
PASS, 28 checks).

============================ ======================= =======================
Figure                       Closed                  Recovered
============================ ======================= =======================
tile Vt mix                  4.78% SLVT, 80.29% RVT  1.58% SLVT, 90.96% RVT
tile leakage at TT           0.0188 mW               0.0090 mW
top Vt mix (own cells)       3.34% SLVT, 93.05% RVT  1.00% SLVT, 96.88% RVT
top leakage at TT            0.0134 mW               0.0079 mW
all levels at TT             0.2393 mW               0.1164 mW
tile, sign-off power check   0.0215 mW               0.0098 mW (goal 0.012)
top own, sign-off power      0.0182 mW               0.0095 mW (goal 0.012)
tile setup SS / hold FF      +16.2 / +12.2 ps        +14.5 / +11.8 ps
tile, sign-off               +14.7 / +10.8 ps        +13.2 / +10.9 ps
top setup SS / hold FF       +16.7 / +10.2 ps        +18.5 / +10.2 ps
top, sign-off                +18.5 / +9.1 ps         +18.6 / +9.1 ps
flat timing, SS / FF         +0.2 / +9.0 ps          -1.3 / +9.0 ps
============================ ======================= =======================

The tile took 2,899 swaps and 123 resizes, with 285 nets routed again, and its
``frozen`` check found ports, pins, outline, logic and clock tree unchanged
(cells resized 3,022, moved 34). The top took 848 swaps and 129 resizes. The
recovered netlists pass the scan shift simulations (4 and 52 chains) and the
reset check. The top's sign-off power figure comes from a partial run
(``--only power``) with the recovered tile's whole run as its tile.

The recovered top's whole run (``signoff run signoff/tdr_top_eco.toml
--record``, on the recovered tile's views and GDS) passed every check, frozen
and levels included::

  SIGNOFF PASS tdr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  figures: ... cell_area_um2=3222.4 ... setup_slack_ns=0.018622 hold_slack_ns=0.009092

Flat timing on the two recovered runs' netlists and parasitics (``make
flat-timing`` with the recovered runs' folders) met hold by 9.0 ps at FF in both
modes and missed setup at SS by 1.3 ps at one endpoint,
``gb_desc_data[28]`` to ``u_ctrl.u_desc_skid.out_data[28]``, which the closed
design met by 0.2 ps. The data path is the same cell for cell. The port budget
counts from the mean clock arrival, which the recovered tile moves 1.7 ps later,
and the controller's registers already see the clock 20.7 ps ahead of the
tiles' (``runs/clean_checkout.rst``). The miss is listed in ``signoff/pending``.
``make handoff HANDOFF_FROM=eco`` then collected 30 files and the manifest,
each level's GDS, DEF and SDC matched to its recovered sign-off run.

The first whole run of the recovered top failed slack on one item: the
recovered tile's slow view gave the tile clock pin a minimum period of
1000.8 ps. The view was written with the layout tool's default timer, which
reads one inject adder (``u_inject.g_lane[2].u_adder.op_shift[1]``) 22 ps
slower than sign-off does, the same joint-input term that flat timing turns
off. The recovered levels' views now come from ``eco/views.tcl`` with the
settings of flat timing, which give 982.7 ps; the top's recovery, rerun on
those views, made the same moves. The run was stopped and started again.

The method below served both runs. The Results section that follows it is the
trial on the old outline.

Method
------

We measured first. At TT the closed tile leaks 0.0196 mW, and its 1,221 SLVT
cells (4.8%) give 0.0136 mW of it, spread over the accumulator, inject and
return units. The 4,184 LVT cells give 0.0034 mW and the 19,844 RVT cells
0.0026 mW. The top's own cells show the same picture (0.0149 of 0.0183 mW in
SLVT), so every SLVT cell moved to RVT saves about a hundred RVT cells' worth.

``eco/vt_recovery.tcl`` follows the joint threshold allocation and sizing of
"Design Optimizations of a High Performance Microprocessor Using Combinations
of Dual-VT Allocation and Transistor Sizing" (Tschanz et al.), sections II and
III. Each LVT or SLVT cell outside the clock network is tried in RVT on the
closed design and ranked by leakage saved per picosecond of slack used. The
swaps are then made in that order, SLVT to LVT where RVT costs too much, each
timed at SS, FF and TT in one session on an extraction with the flow's rules. A swap is kept
only if no pin it can reach falls below 15 ps of setup (40 ps at the top) plus a
3 ps guard, or 10 ps of hold plus the guard, or below where it was. A cell whose
swap fails is tried at a larger size in RVT, then LVT, where its row has room
beside it, with a 5 ps guard. Registers keep their size. Every endpoint is then
compared with its slack before, and the moves near one that fell are taken
back. The resized cells are placed with everything else locked, only their nets
are routed again, and the level is extracted and checked once more.

The top keeps 40 ps of setup because flat timing read the global-buffer ports up
to 38 ps worse than the top alone (``top_layout``, ``flat_timing``), and 40 ps is the margin with
which the top's routed timing ECO left flat timing passing.

Results
-------

Figures from ``build/eco/leakage_recovery.rst``. Slack is the layout tool's, on
an extraction with the flow's rules, one mode and corner a session, with the
functional or shift constraints. Sign-off's partial runs (``--only``) read the
recovered databases with their own extraction.

======================== ===================== ======================
Figure                   Closed                Recovered
======================== ===================== ======================
tile Vt mix              4.8% SLVT, 78.6% RVT  1.8% SLVT, 90.3% RVT
tile leakage at TT       0.0196 mW             0.0096 mW
top Vt mix (own cells)   5.9% SLVT, 89.4% RVT  2.3% SLVT, 95.1% RVT
top leakage at TT        0.0183 mW             0.0096 mW
all levels at TT         0.2536 mW             0.1244 mW
tile setup at SS, func   +15.2 ps              +16.8 ps
tile hold at FF          +5.7 ps               +6.1 ps
top setup at SS, func    +24.4 ps              +28.7 ps
top hold at FF           +6.1 ps               +6.1 ps
tile setup / hold,       +20.5 / +5.6 ps       +13.9 / +5.8 ps
sign-off
top setup / hold,        +26.0 / +5.8 ps       +26.8 / +5.8 ps
sign-off
flat setup / hold        +16.6 / +5.8 ps       +22.2 / +5.8 ps
======================== ===================== ======================

============ ========== ======= ======= ==================
Level        Candidates Swapped Resized Nets routed again
============ ========== ======= ======= ==================
``tdr_tile`` 5,389      3,117   148     323
``tdr_top``  2,399      1,284   213     404
============ ========== ======= ======= ==================

Shift mode keeps over 4 ns of setup in the tile and 485 ps at the top, and the
same hold as the functional mode. The sign-off rows are partial runs
(``signoff run ... --only``, out folders ``build/so_eco_tile`` and
``build/so_eco_top``). The recovered tile passed timing, frozen (ports, pins,
outline, logic, clock tree), placement, grid, structure, equiv, routing, DRC and
LVS; the top passed timing, frozen, placement, grid, routing and LVS, on the
recovered tile's views and GDS. Flat timing is ``make flat-timing`` on the netlists and
extraction of those two runs:

::

  flat-timing func slow: setup 0.0222 ns (TNS 0.0000), hold 0.0100 ns (TNS 0.0000); ... pass
  flat-timing func fast: setup 0.1576 ns (TNS 0.0000), hold 0.0058 ns (TNS 0.0000); ... pass

Sign-off reads the recovered tile 3 ps below the layout tool's +16.8 ps. Its
worst path is the input ``ccw_in_data[47]`` into ``u_ccw.u_input.out_data[47]``,
whose input buffer and two AO32 gates went from LVT to RVT. The tool reads that
path at +19.9 ps (+30.1 ps before), sign-off at +13.9 ps, so the two disagree by
6 ps on this input's budget, which counts from the mean clock arrival. In flat
timing the counterclockwise links keep 73 ps, so the tile's port paths have room
at the top. If the tile alone must keep 15 ps at sign-off,
``ECO_TILE_SETUP_MARGIN_PS`` is the knob.

About half the leakage is left. The 2,443 LVT and SLVT cells that remain in the
tile are those whose swap or resize would take some endpoint below its margin,
and the return, accumulator and inject units still hold two thirds of its
leakage. The clock network keeps its SLVT cells (13 in the tile, 29 at the top)
as it was signed off, which leaves it 13% of the recovered tile's leakage and
29% of the top's. At the top two resized cells were taken back after routing and
routed again, 3 nets.

What failed on the way
----------------------

* The router's incremental session, opened before the first trial swap, took
  every trial as an edit and removed the wires of 6,178 nets. It now opens only
  around the resized cells, and routes their nets alone (323 in the last tile
  run).
* Fill in RVT alone stopped, since the filler step found no filler for the gaps
  beside LVT cells. The fill list holds all three flavours again, as in the
  flow. The layout tool's messages for both are in ``tools/README.rst``.
* With flops resized and no check of room in the row, legalization moved cells
  up to 5.1 um, the tile's setup fell to +0.9 ps after routing, and the
  recovery's own endpoint check stopped the run (exit 1)::

    eco build/eco/tdr_tile/closed/6_final.odb: 3131 swapped, 352 resized; setup 17.71 to 0.92 ps at SS,
    hold 5.70 to 6.15 ps at FF, leakage 0.019613 to 0.008595 mW at TT: 148 endpoints below their margin

  Registers now keep their size, and a resize needs free sites beside the cell.
* The take-back compared the timer's names with the database's escaped ones, so
  it never found a moved register, and a swapped drain flop had cost a
  global-buffer output 25 ps. Cells now go by the timer's names.
* After routing, the tile's worst path lost 2.8 ps with no resized cell on it,
  and the top's mean clock arrival moved by 4 ps with no clock wire changed, so
  no move could be taken back for them. Moves now keep 3 ps above the margins,
  and after routing an endpoint may end at most 2.5 ps of setup and 1 ps of hold
  under its margin. In the last runs no endpoint was left under its margin.

Power and what was not checked
------------------------------

Sign-off's power check, run alone on each recovered level, read 0.0105 mW of
leakage in the tile (0.022 mW on the closed tile, ``tile_signoff``) and
0.0111 mW in the top's own cells, where the tile's power came from a partial run
and so counted as nothing. Both configurations hold ``leakage_power_mw`` to at
most 0.012 mW.

The scan shift simulations flush all 4 chains of the recovered tile and all 52
of the recovered top (``tile-scan-shift`` and ``top-scan-shift`` with
``SCAN_SIM_NETLIST``, ``TOP_SCAN_NETLIST`` and ``TOP_TILE_NETLIST`` naming the
recovered netlists), and the four-state reset check passes on both recovered
netlists::

  reset check tdr_tile build/eco/tdr_tile/6_final.v: 9 control outputs (22 bits) low in reset and known for 64 cycles after it
  reset check tdr_top build/eco/tdr_top/6_final.v: 6 control outputs (28 bits) low in reset and known for 256 cycles after it

No whole sign-off run was made of ``signoff/tdr_tile_eco.toml`` or
``signoff/tdr_top_eco.toml`` (``make tile-eco-signoff top-eco-signoff``). The
record check needs their rows in ``runs/signoff.csv`` from such a run with
``--record``, and the top's levels and power checks need the recovered tile's
whole run; whether the top's leakage figure then takes in the tiles' was not
seen. The top's DRC, run alone, was stopped after 35 minutes with no verdict,
and the gate simulations of both levels were not run.
