Flat timing across both levels
==============================

``make flat-timing`` reads the top's routed netlist with all twelve tiles'
routed netlists, each tile with its own extracted parasitics (``read_spef
-path``), and times each mode at SS and FF in a session of its own, with the
mode's top-level constraints and propagated clocks. The netlists and parasitics
come from the whole sign-off runs of the tile and of the top
(``build/signoff/tdr_tile`` and ``build/signoff/tdr_top``).

First run: a delay term of the timer's own
------------------------------------------

On the first routed top, flat timing missed setup by 74.0 ps at 13 endpoints,
all in stop 0's return adder (the R3 add), where the tile alone had +17.0 ps.
The same path in stops 5 and 11 had +24.3 ps. Every stop holds the same netlist,
and the loads and slews along the path were equal in all three, but each full
adder in stop 0 took 5 to 10 ps longer. The layout tool's delay report named the
difference: it took the adders' inputs in stop 0 to switch together and added a
delay for that, which it did in no other stop. Sign-off's timer has no such
term. With the term off (the timer setting in ``tools/``) the layout tool gives
the path +24.3 ps in stop 0, the figure that sign-off's timer gives the tile
alone. Flat timing now runs with it off, and records the settings file in its
figures.

The hold miss of that run (-2.9 ps at ``u_ctrl.u_drain_buffer.waiting[3]``) came
from the top's thin hold (+1.5 ps at FF), which the routed ECO has since taken
to +5.8 ps.

Rebuilt levels, ECO margin 15 ps
--------------------------------

On the rebuilt tile and the top of the third sign-off run::

  flat-timing func slow: setup -0.0183 ns (TNS -0.0389), hold 0.0145 ns (TNS 0.0000); links setup/hold ns: cw 0.1302/0.1136, ccw 0.1345/0.1088, ret 0.3952/0.0944, sts 0.4947/0.0936, grp 0.1416/0.0376, reset 0.2959/0.3319, scan 0.0371/0.0734: miss
  flat-timing func fast: setup 0.1516 ns (TNS 0.0000), hold 0.0058 ns (TNS 0.0000); ...: pass
  flat-timing shift slow: setup 0.4796 ns (TNS 0.0000), hold 0.0145 ns (TNS 0.0000); ...: pass
  flat-timing shift fast: setup 0.7090 ns (TNS 0.0000), hold 0.0058 ns (TNS 0.0000); ...: pass

The adders meet setup in every stop. The six misses are ``gb_drain_data``
outputs, the worst at bit 24 by 18.3 ps, where the top alone has more than
22 ps. The output budget (650 ps) counts from the mean clock arrival, which
flat timing takes over all 69,000 registers and then places at one of them
inside stop 0. That register shares only the first two levels of the tree with
the drain buffer's, so the 5% derates cost more on the unshared part than in
the top alone. The path itself is slow as well: the drain register's output
passes a small inverter (``INVxp67``, 100 ps at SS) on its way to the port's
buffer.

Rebuilt levels, ECO margin 40 ps
--------------------------------

With a setup margin of 40 ps in the routed ECO, the ECO reached +21.2 ps by its
own reading (port paths bound it), and flat timing on the flow's own
extraction, in functional mode at SS, read +17.7 ps setup and +15.2 ps hold,
where the margin-15 layout read -23.1 ps on the same extraction. The top was
signed off on this layout in its fourth run, and flat timing on that run's
netlists and parasitics passed in every mode and corner::

  flat-timing func slow: setup 0.0166 ns (TNS 0.0000), hold 0.0096 ns (TNS 0.0000); links setup/hold ns: cw 0.1706/0.1135, ccw 0.1750/0.1087, ret 0.3708/0.0945, sts 0.4947/0.0937, grp 0.1445/0.0366, reset 0.3013/0.3318, scan 0.0721/0.0724: pass
  flat-timing func fast: setup 0.1570 ns (TNS 0.0000), hold 0.0058 ns (TNS 0.0000); links setup/hold ns: cw 0.5546/0.0445, ccw 0.5572/0.0428, ret 0.6926/0.0375, sts 0.7271/0.0393, grp 0.3083/0.0120, reset 0.5507/0.1858, scan 0.2448/0.0321: pass
  flat-timing shift slow: setup 0.4785 ns (TNS 0.0000), hold 0.0096 ns (TNS 0.0000); ...: pass
  flat-timing shift fast: setup 0.7065 ns (TNS 0.0000), hold 0.0058 ns (TNS 0.0000); ...: pass

Of the links across the tile boundary, the group ports are the tightest:
+12.0 ps of hold at FF against their zero hold budget, and +144.5 ps of setup at
SS. The worst hold of all, +5.8 ps at FF, is also what the top alone reads.
