Flat timing across both levels
==============================

``make flat-timing`` read the top's routed netlist with all twelve tiles' routed
netlists, each tile with its own extracted parasitics (``read_spef -path``), and
timed each mode at SS and FF in a session of its own, with the mode's top-level
constraints and propagated clocks. The netlists and parasitics came from the
whole sign-off runs of the tile (``tile_back/signoff_full_1``) and of the top
(``top_back/signoff_full``).

::

  flat-timing func slow: setup -0.0740 ns (TNS -0.2633), hold -0.0029 ns (TNS -0.0029); links setup/hold ns: cw 0.1504/0.1198, ccw 0.1498/0.1133, ret 0.4407/0.0791, sts 0.4646/0.1093, grp 0.1170/0.0265, reset 0.2640/0.3569, scan 0.0600/0.0913: miss
  flat-timing func fast: setup 0.1400 ns (TNS 0.0000), hold 0.0029 ns (TNS 0.0000); ...: pass
  flat-timing shift slow: setup 0.4528 ns (TNS 0.0000), hold -0.0029 ns (TNS -0.0029); ...: miss
  flat-timing shift fast: setup 0.6835 ns (TNS 0.0000), hold 0.0029 ns (TNS 0.0000); ...: pass

Every link between the stops and the controller meets setup and hold. The
tightest are the group ports (+117.0 ps setup at SS, +3.0 ps hold at FF) and the
two operand rings (+149.8 ps setup at SS). The misses are not on the links.

Setup misses by 74.0 ps at 13 endpoints, all inside stop 0's return adder
(``u_return.g_lane[*].u_adder.sum_shift``), the R3 add. The worst path runs
from ``aligned_other[1]`` through a ripple of fourteen full-adder cells
(``FAx1``) and the leading-zero logic, 987 ps of data. Its launch flop is
clocked 74 ps later than its capture flop inside the tile (two branches of the
tile's own tree, 494 and 420 ps from the clock edge), where the tile timed alone
saw the same path with 17 ps to spare. The tile alone reads its clock from an
ideal port with a BUFx2 driver; in the block its pin is driven by the top's
leaf buffer, and the branches inside the tile then spread further apart. The
cause in the tree is not yet found. The add itself is the weak point: it is
mapped as a ripple of full adders, and a faster adder there would give the
stage the margin that flat timing needs.

Hold misses by 2.9 ps at ``u_ctrl.u_drain_buffer.waiting[3]``, in both modes at
SS. Flat timing takes the mean clock arrival over the tiles' registers too, so
its port reference differs from the top's own sign-off by a few ps.

Both misses stand in ``signoff/pending`` under ``flat_timing``.
