Metal-only ECO of ERROR bit 7
=============================

``ERROR`` bit 7 (``SUM_NONFINITE``, Dazhou-TDR interface document, Registers)
was added to the recovered top of the 1.0 GHz grade's spare base by rewiring
spare cells in metal (``make nonfinite-eco``). The RTL, model, bench and case
changes are the patches in ``eco/nonfinite/``, which make applies to copies in
``build/nonfinite/src``. The figures below are from the build in which the spare
base of ``fee957b`` was closed and recovered, and the ECO sign-off was run with
``--record``. The release run of 1.2 repeats all of it from a clean checkout
(``runs/release_1_2.rst``).

Cones
-----

The patched RTL is synthesized with every RVT cell kept out but the spare types,
a plain flop, the clock gate and the ties (``make nonfinite-synth``).
``scripts/eco_cones.py`` simulates both netlists on 64 words of random patterns
(scan enable held at 0), finds the registers that are new or whose next state
differs, and walks each one's fan-in back to the first net whose function the
recovered top already carries. Every output port but the four scan outputs of
the top's own chains matched.

.. list-table::
   :header-rows: 1

   * - Register
     - Kind
     - Clock
     - Cone gates
   * - ``u_cfg_port.field_wdata[7]``
     - new
     - ``reg_clk``
     - 2
   * - ``u_reg_file.access_wdata[7]``
     - new
     - ``clk``
     - 3
   * - ``u_reg_file.error[7]``
     - new
     - ``clk``
     - 31
   * - ``u_reg_file.rdata[7]``
     - changed
     - ``clk``
     - 6

The patch is 40 gates (17 OR2, 8 NOR2, 6 AO22, 3 INV, 3 OAI21, 2 AND2, 1 AOI22;
the cones share two) on 52 boundary nets. The exponent check reads the QN
outputs of the 32 exponent bits of ``u_drain_buffer.arrived_data``, so it is a
tree of OR2 on complemented bits and NOR2 above them. The other boundary nets are
the register port's enables and decodes that the base already has, such as the
capture enable of the access registers and bit 7 of the slot registers, and
``cfg_wdata[7]``, which the base never read.

Assignment
----------

Each new flop took the free spare flop of its clock nearest to the middle of its
cone's inputs, and each gate, in the patch's order, the nearest free spare of
its type to its inputs (``build/nonfinite/tdr_top/assignment.tsv``). Distances
are Manhattan, from the spare's centre to the middle of its inputs.

.. list-table::
   :header-rows: 1

   * - Patch
     - Spare
     - Type
     - Distance
   * - ``field_wdata[7]``
     - ``u_ctrl.spare_port_flop_reg_clk_0``
     - SDFHx1
     - 9.0 um
   * - ``access_wdata[7]``
     - ``u_ctrl.spare_port_flop_clk_2``
     - SDFHx1
     - 6.6 um
   * - ``error[7]``
     - ``u_ctrl.spare_drain_flop_clk_2``
     - SDFHx1
     - 4.2 um
   * - register port gates (6)
     - ``spare_port`` cluster
     - INV, AO22, AND2
     - 3.3 to 8.3 um
   * - exponent check (19 of 26)
     - ``spare_drain`` cluster
     - 12 OR2, 6 NOR2, AO22
     - 0.6 to 48.9 um
   * - exponent check (7 of 26)
     - full clusters c0 to c3
     - 4 OR2, 2 NOR2, AO22
     - 3.3 to 19.7 um
   * - set, clear and read logic (8)
     - full clusters c2, c3, c5 and c6, ``spare_drain``, small cluster 12
     - 3 OAI21, AND2, AOI22, OR2, INV, AO22
     - 2.2 to 16.6 um
   * - hold buffers (2)
     - ``spare_port_bufx2_0`` and ``_1``
     - BUFx2
     - 5.1 and 5.4 um

Of the 45 spares used, the median stands 7.0 um from its inputs and the farthest
48.9 um, an OR2 of the drain cluster whose two exponent bits lie about 90 um
apart in the drain buffer. Nothing was missing: the spares carried the whole
patch.

The first trial of the ECO (on the closed top of the first spare plan, whose
large clusters held 4 OR2 each) had 17 OR2 to place against 17 in the whole
top, so 12 of them came from clusters 11 to 188 um from their inputs. The plan
was corrected to 24 AND2, 24 OR2, 12 NAND2 and 12 NOR2 in each large cluster,
since synthesis builds the exponent check from 24 two-input gates of one kind
and the kind follows the polarity in which the base carries the bits (a synthesis
against the released top, which lacks the spare flops, gave 24 AND2 instead).

Routing and timing
------------------

The script opens the router's incremental session before the first pin moves,
destroys the wires of every touched net, routes them globally and in detail, and
fails if any cell was added, moved, removed or resized. 121 nets were routed
again (``rerouted.txt``): the patch's own nets, the boundary nets, the tie nets
that the spares left and the changed register's old input. Detailed routing
ended with 0 violations, and all 88,054 cells kept their master and place.

One hold miss came from the patch itself. ``cfg_wdata[7]`` reaches the register
port's spare flop through one AO22 only, at -2.07 ps of hold at FF on the
layout tool's reading, so the script put two spare buffers in front of that AO22
in two rounds (-2.07 ps, then +9.34 ps, then met). Slack of the whole top on the
layout tool's extraction, both with the ECO's own constraints:

========= ================= =================
State     Setup at SS       Hold at FF
========= ================= =================
before    +6.97 ps          +10.01 ps
after     +7.01 ps          +10.01 ps
========= ================= =================

Constraints
-----------

The write-data bit crosses from ``reg_clk`` to ``clk`` on two spare flops that
the base's crossing bounds do not name. On the trial, read with the base's
functional constraints alone, the spare pair was timed as a synchronous path and
missed hold by 199.5 ps at FF. The sign-off run read the same pair at -320 ps of
hold in shift mode at SS while only the functional constraints had the
exception. ``constraints/tdr_top_nonfinite.func.sdc`` and
``tdr_top_nonfinite.shift.sdc`` read the base's and add the one-period bound and
hold exception for ``u_ctrl.spare_port_flop_clk_2``, and the sign-off
configuration lists ``u_ctrl.spare_port_flop_reg_clk_0`` as held data beside the
port's other fields. ``make nonfinite-crossing-names`` fails if the ECO used
other flops than those two files and the configuration name; it was seen to fail
on a record that named ``spare_port_flop_clk_1``.

Sign-off
--------

The sign-off of ``signoff/tdr_top_nonfinite.toml`` judges the ECO'd top against
the locked top limits, with the recovered tile's views and GDS, its ``[frozen]``
table started from the recovered top (base layers, pins, outline and ports),
equivalence against the patched synthesis, and the patched bench (twelve runs,
``nonfinite`` and ``nonfinite_regs`` among them), coverage and mutants on the
patched RTL. Its results are in ``runs/release_1_2.rst``.
