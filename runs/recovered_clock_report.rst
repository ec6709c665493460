Clock report of the released recovered top
==========================================

The release run of version 1.0 ran the project's clock report on the closed top
only. ``make eco-clock-report`` now runs it on the recovered levels with the
recovered tile's views, one session a level and corner, as ``make
top-clock-report`` does on the closed ones. It ran on the recovered tile and top
of that release run's build (commit ``c09bb23``, build folder kept from the
release run), and passed at every corner:

====== ================== ============================= =========================
Corner Tile clock pins    Top's registers against the   Farthest port register
       (limit 10 ps)      tiles' (limit 30 ps)          from the mean (limit 30)
====== ================== ============================= =========================
SS     6.1 ps             6.3 ps ahead                  13.9 ps
TT     2.8 ps             4.6 ps ahead                  13.1 ps
FF     5.2 ps             4.2 ps ahead                  12.5 ps
====== ================== ============================= =========================

The report's lines at SS::

  clock-report tdr_top slow clk block pins 12 spread 6.1 ps (limit 10), block registers mean 459.0 ps, own registers -6.3 ps from them (limit 30)
  clock-report tdr_top slow clk port registers 792, farthest 13.9 ps from the mean (limit 30) at u_ctrl.u_desc_skid.skid_data[1]$_DFFE_PP_/CLK
  clock-report tdr_top slow PASS

The recovered tile's own registers spread 11.2 ps at SS about a mean of
238.9 ps, with its port registers within 4.9 ps of it. The closed top of the
same run had read 5.4, 3.2 and 5.6 ps for the pins; the recovery keeps the
clock tree, and the pins' spread moved by at most 0.7 ps with the recovered
tile's views.

Before this report ran, a check of the build stamps in a hard-linked copy of
that build folder rebuilt some of the closed stages into the shared files, so
the closed databases in that folder are no longer the release run's. The
recovered levels, which this report read, were not touched (no file under
``eco/tdr_tile`` or ``eco/tdr_top`` is newer than the release run's end).
