Tile synthesis and first placement
==================================

The tile (``tdr_tile`` with ``ACC_DEPTH`` 12) was synthesized flat at the slow
corner (SS, 0.63 V, 100 C) for the 1.0 ns core clock, from the functional SDC,
with the slow libraries of all three Vts and the flops that have no scan twin
barred. Registers keep their RTL names and polarity. The netlist then went
through floorplan, scan flop swap, power grid, global placement, port buffering,
repair and detailed placement.

Synthesis
---------

========================== ==========================================
Figure                     Value
========================== ==========================================
cells                      20,317
registers                  5,115
clock gates (ICGx1)        12
cell area                  2,972.8 um2
of which sequential        1,492.1 um2 (50%)
cells by Vt (R / L / SL)   16,852 / 2,263 / 1,202 (83% / 11% / 6%)
synthesis estimate         clock met with 2 ps to spare
run time                   7 s on 4 threads
========================== ==========================================

The tile has about a fifth fewer cells than the planned 25,000, and half of
its area is flops. ``ACC_DEPTH`` could rise towards 14 if the tile is to come
nearer its planned size, but that is the RTL's decision and was not tried here.

Outline
-------

The outline was derived from an earlier run of the same RTL (20,486 cells,
5,117 flops, 2,977.7 um2). The swap to scan flops adds 0.073 um2 a flop, so the
placed netlist starts at about 3,351 um2. At 60% that needs 5,585 um2, and a
core twice as tall as wide is 52.9 x 105.8 um on the site grid (980 sites by 392
rows), inside a 55.08 x 108.00 um die. After placement the cells take 3,553 um2
and the core is 63.4% full, taps, port buffers and repair included.

Placed timing
-------------

With ideal clocks and placement parasitics at SS, 5% derates and 30 ps of setup
uncertainty, setup is met everywhere: the worst slack is +59.7 ps, with no
negative slack, and hold at SS is +21.0 ps. Layout from netlist to detailed
placement took 66 s on 4 threads. The worst paths:

=================================================== =========== ================
Endpoint group                                      worst slack paths under 150 ps
=================================================== =========== ================
``u_cw.u_input.out_data`` (from ``cw_out_ready``)   59.7 ps     148
``u_inject.g_lane[*]`` (accumulate adder)           62.6 ps     46
``u_ccw.u_input.out_data`` (from ``ccw_out_ready``) 66.7 ps     148
``u_return.g_lane[*]`` (return adder)               69.8 ps     137
``u_accumulator.g_entry`` (entry write)             81.9 ps     682
=================================================== =========== ================

The ring inputs' worst path starts at ``cw_out_ready``, 700 ps into the cycle,
and fans out to the 148 bits of the skid buffer through a buffer tree. The
longest register-to-register paths are the adders' alignment and normalize
stages.

What was not run
----------------

No clock tree, routing or hold repair was run, and the scan chains are not
stitched (each scan input takes its own flop's output for now). The slack above
uses ideal clocks and estimated wires, so it is only a first reading of the
floorplan.
