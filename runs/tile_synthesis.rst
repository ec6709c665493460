Tile synthesis and first placement
==================================

The tile (``tdr_tile``) is synthesized flat at the slow corner (SS, 0.63 V,
100 C) for the 1.0 ns core clock, from the functional SDC, with the slow
libraries of all three Vts and the flops that have no scan twin barred.
Registers keep their RTL names and polarity. The netlist then goes through
floorplan, scan flop swap, power grid, global placement, scan stitching, port
buffering, repair and detailed placement.

Accumulator depth
-----------------

The first synthesis, with ``ACC_DEPTH`` 12, came to about a fifth under the
planned 25,000 cells. The depth was then raised to 14, the largest that the
specification allows, which brings the tile nearest its planned size. Both runs
used the same script and settings.

========================== ======================== ========================
Figure                     ``ACC_DEPTH`` 12         ``ACC_DEPTH`` 14
========================== ======================== ========================
cells                      20,317                   21,264
registers                  5,115                    5,377
clock gates (ICGx1)        12                       14
cell area                  2,972.8 um2              3,139.8 um2
of which sequential        1,492.1 um2 (50%)        1,568.3 um2 (50%)
cells by Vt (R / L / SL)   16,852 / 2,263 / 1,202   17,873 / 1,807 / 1,584
synthesis estimate         clock met, 2 ps to spare clock met, 1 ps to spare
========================== ======================== ========================

Each extra entry adds an FP32 word in each of the four lanes, a clock gate, a
held bit and a parity bit, about 130 registers and 470 cells in all. Synthesis with
``ACC_DEPTH`` 14 took 6 s on 8 threads.

Outline
-------

The outline is derived from the ``ACC_DEPTH`` 14 netlist (3,139.8 um2, 5,377
flops). The swap to scan flops adds one 0.27 um column, 0.0729 um2, to every
flop, so the placed netlist starts at about 3,531.8 um2. At 60% that needs
5,886 um2 of core, and a core twice as tall as wide is 54.27 x 108.54 um on the
site grid (1005 sites by 402 rows, 60.0%), inside a 56.43 x 110.70 um die.
After placement the cells take 3,734 um2 and the core is 63.4% full, taps, port
buffers and repair included.

Placed timing
-------------

With ideal clocks and placement parasitics at SS, 5% derates and 30 ps of setup
uncertainty, setup is met everywhere: the worst slack is +29.1 ps, with no
negative slack, and hold at SS is +15.4 ps. The stages from netlist to detailed
placement took 40 s on 8 threads by their own logs. The worst paths:

=================================================== ===========
Endpoint group                                      worst slack
=================================================== ===========
``u_return.out_data`` (return adder, round)         29.1 ps
``u_cw.u_input.out_data`` (from ``cw_out_ready``)   29.5 ps
``u_ccw.u_input.out_data`` (from ``ccw_out_ready``) 30.9 ps
``u_inject.g_lane[*]`` (accumulate adder)           33.2 ps
=================================================== ===========

The ring inputs' worst path starts at ``cw_out_ready``, 700 ps into the cycle,
and fans out to the 148 bits of the skid buffer through a buffer tree. The
longest register-to-register paths are the adders' normalize and round stages.

The clock tree, routing and sign-off of this placement are recorded in the
tile layout run.
