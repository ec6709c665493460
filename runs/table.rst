Runs
====

One row for each run that reached a stage worth comparing. Slack is in ps at
SS for setup and at FF for hold (placement: ideal clocks and placement
parasitics; later stages: propagated clocks, and from the final stage on,
extracted parasitics). DRC counts the router's markers. Area is standard-cell
area without taps and fill. Each run's record is named in the last column.

============================ ===================== ======= ===== ====== ======== ===== ========== ================
Run                          Stage reached         WNS     TNS   Hold   Overflow DRC   Area (um2) Record
============================ ===================== ======= ===== ====== ======== ===== ========== ================
tile, ACC_DEPTH 12           detailed placement    +59.7   0     +21.0  --       --    3,553      tile_synthesis
tile, ACC_DEPTH 14           detailed placement    +29.1   0     +15.4  --       --    3,734      tile_layout
tile, ACC_DEPTH 14           clock tree and repair +0.8    0     +10.0  --       --    3,952      tile_layout
tile, ACC_DEPTH 14           global route          +10.3   0     +10.2  0        --    4,001      tile_layout
tile, ACC_DEPTH 14           final, extracted      +12.5   0     +7.7   0        0     --         tile_layout
tile, ACC_DEPTH 14           whole sign-off        +17.0   0     +8.8   --       0     3,965      tile_signoff
top on placed tile views     repaired placement    +93.1   0     +11.7  --       --    2,280      (below)
top, routed tile views       repaired placement    +3.6    0     +6.2   --       --    --         top_layout
top, routed tile views       clock tree, repaired  -55.8   -561  -11.0  --       --    --         top_layout
top, routed tile views       global route          +14.2   0     --     0        --    --         top_layout
top, routed tile views       final                 +24.7   0     --     --       0     --         top_layout
top, routed tile views       routed, extracted     +21.1   0     +2.4   --       0     --         top_layout
top, routed tile views       whole sign-off        +26.8   0     +1.5   --       0     3,078      top_signoff
both levels, flat            routed, extracted     -74.0   -263  -2.9   --       --    --         flat_timing
tile, own tie per output     final, flow report    +17.7   0     --     --       0     --         tile_signoff
tile, own tie per output     whole sign-off        +20.5   0     +5.6   --       0     3,897      tile_signoff
top on rebuilt tile, no ECO  final, flow report    -4.7    -18   -1.6   --       0     --         top_layout
top, ECO margin 5 ps         partial sign-off      -3.5    -14   --     --       --    --         top_layout
top, ECO margin 15 ps        partial sign-off      +19.7   0     +5.8   --       --    --         top_layout
top, trunk trim, ECO 15 ps   whole sign-off        +22.1   0     +5.8   --       0     3,175      top_signoff
both levels, flat, ECO 15 ps routed, extracted     -18.3   -39   +5.8   --       --    --         flat_timing
top, trunk trim, ECO 40 ps   final, flow report    +21.2   0     --     --       0     --         top_layout
top, trunk trim, ECO 40 ps   whole sign-off        +26.0   0     +5.8   --       0     3,202      top_signoff
both levels, flat, ECO 40 ps routed, extracted     +16.6   0     +5.8   --       --    --         flat_timing
tile, 1.78 : 1 outline       final, flow report    +16.0   0     +9.5   --       0     --         outline_closure
tile, routed ECO             final, flow report    +15.4   0     +12.2  --       0     --         outline_closure
tile, routed ECO             whole sign-off        +13.4   0     +10.8  --       0     3,947      outline_closure
top, 1.80 : 1 outline        final, flow report    +8.4    0     +3.5   --       0     --         outline_closure
top, 1.80 : 1 outline        whole sign-off        +14.8   0     +3.2   --       0     3,110      outline_closure
both levels, flat, 1.8 : 1   routed, extracted     +11.0   0     +5.7   --       --    --         outline_closure
tile, recovery, 1.65 : 1     partial sign-off      +13.9   0     +5.8   --       0     3,901      leakage_recovery
top, recovery, 1.65 : 1      partial sign-off      +26.8   0     +5.8   --       0     3,210      leakage_recovery
flat, recovered, 1.65 : 1    routed, extracted     +22.2   0     +5.8   --       --    --         leakage_recovery
top, trim at both corners    partial sign-off      +19.1   0     +8.7   --       --    --         clean_checkout
flat, trim at both corners   routed, extracted     +12.1   0     +8.7   --       --    --         clean_checkout
release, tile                whole sign-off        +14.7   0     +10.8  --       0     3,946      release
release, top                 whole sign-off        +19.1   0     +8.7   --       0     3,158      release
release, flat                routed, extracted     +12.1   0     +8.7   --       --    --         release
release, tile recovered      whole sign-off        +13.2   0     +10.9  --       0     3,950      release
release, top recovered       whole sign-off        +18.9   0     +8.7   --       0     3,166      release
release, flat recovered      routed, extracted     +11.8   0     +8.7   --       --    --         release
1g2 tile, 1.0 settings       final, flow report    +15.6   0     +12.1  --       0     --         grade_1g2
1g2 tile                     whole sign-off        +20.5   0     +11.4  --       0     3,943      grade_1g2
1g2 top trial, 1.0 settings  repaired placement    -112.4  -3445 +24.2  --       --    --         grade_1g2
1g2 top trial, 1.0 settings  clock tree, repaired  -195.0  --    -34.7  --       --    --         grade_1g2
1g2 top, nine port gates     final, flow report    -0.2    --    -3.4   --       --    --         grade_1g2
1g2 top, hold repair         partial sign-off      +1.9    0     +0.5   --       --    --         grade_1g2
1g2 clean run, tile          whole sign-off        +20.5   0     +11.4  --       0     3,943      release_1g2
1g2 clean run, top           whole sign-off        +1.9    0     +0.5   --       0     3,223      release_1g2
1g2 clean run, flat          routed, extracted     -27.6   -375  -18.8  --       --    --         release_1g2
spares, tile                 whole sign-off        +17.6   0     +10.4  --       0     3,979      spares
spares, top, first plan      partial trial, ECO    --      --    -199.5 --       --    --         nonfinite_eco
spares, top                  final, flow report    +5.7    0     +6.8   --       0     --         spares
spares, top                  whole sign-off        +7.6    0     +9.0   --       0     3,262      spares
spares, flat                 routed, extracted     -0.1    -0.1  +9.0   --       --    --         spares
spares, top, area 20         final, flow report    +5.5    0     +6.8   --       0     --         spares
spares, top, hold margin 5   final, flow report    +5.6    0     +5.1   --       0     --         spares
spares, top, fewer hold bufs final, flow report    +2.3    0     +2.6   --       0     --         spares
spares, top recovered, 450   whole sign-off        -15.3   -44   +9.0   --       0     --         spares
spares, tile recovered       whole sign-off        +17.4   0     +11.5  --       0     3,983      spares
spares, top recovered        whole sign-off        +8.8    0     +9.0   --       0     3,266      spares
spares, flat recovered       routed, extracted     +1.0    0     +9.0   --       --    --         spares
ECO'd top, bit 7             whole sign-off        +10.6   0     +9.0   --       0     3,266      nonfinite_eco
ECO'd top, flat              routed, extracted     +0.9    0     +9.0   --       --    --         nonfinite_eco
release 1.2, tile            whole sign-off        +17.6   0     +10.4  --       0     3,979      release_1_2
release 1.2, top             whole sign-off        +7.6    0     +9.0   --       0     3,262      release_1_2
release 1.2, flat            routed, extracted     -0.1    -0.1  +9.0   --       --    --         release_1_2
release 1.2, tile recovered  whole sign-off        +17.4   0     +11.5  --       0     3,983      release_1_2
release 1.2, top recovered   whole sign-off        +8.8    0     +9.0   --       0     3,266      release_1_2
release 1.2, flat recovered  routed, extracted     +1.0    0     +9.0   --       --    --         release_1_2
release 1.2, ECO'd top       whole sign-off        +10.6   0     +9.0   --       0     3,266      release_1_2
release 1.2, flat ECO'd      routed, extracted     +0.9    0     +9.0   --       --    --         release_1_2
1g2 1.3 run 1, top           whole sign-off        -3.9    -56   +0.9   --       0     3,100      release_1_3
1g2 1.3 run 1, flat          routed, extracted     -9.4    -402  -4.0   --       --    --         release_1_3
1g2 1.3 run 2, top           whole sign-off        -7.2    -82   -0.4   --       0     3,096      release_1_3
1g2 1.3 run 2, flat          routed, extracted     -19.5   -1066 -2.4   --       --    --         release_1_3
release 1.3, tile            whole sign-off        +17.0   0     +11.3  --       0     3,956      release_1_3
release 1.3, top             whole sign-off        +21.6   0     +9.8   --       0     3,086      release_1_3
release 1.3, flat            routed, extracted     +10.0   0     +9.8   --       --    --         release_1_3
release 1.3, tile recovered  whole sign-off        +16.1   0     +11.3  --       0     3,962      release_1_3
release 1.3, top recovered   whole sign-off        +22.9   0     +9.7   --       0     3,091      release_1_3
release 1.3, flat recovered  routed, extracted     +10.5   0     +9.7   --       --    --         release_1_3
release 1.3, ECO'd top       whole sign-off        +22.1   0     +9.7   --       0     3,091      release_1_3
release 1.3, flat ECO'd      routed, extracted     +10.5   0     +9.7   --       --    --         release_1_3
1g2 1.3 run 5, top, fix 1    whole sign-off        +6.7    0     -3.5   --       0     2,888      release_1_3
1g2 1.3 run 5, top, fix 2    whole sign-off        +4.0    0     +0.3   --       0     --         release_1_3
1g2 1.3 run 5, flat, fix 2   routed, extracted     -4.6    -23   +2.0   --       --    --         release_1_3
1g2 1.3 run 5, top recovered whole sign-off        -2.8    --    +0.0   --       --    --         release_1_3
1g2 1.3 run 5, top, final    whole sign-off        +10.1   0     +0.3   --       0     3,011      release_1_3
1g2 1.3 run 5, flat, final   routed, extracted     +1.5    0     +2.0   --       --    --         release_1_3
1g2 1.3 copy, top recovered  whole sign-off        -5.1    -10   -0.1   --       0     --         release_1_4
1g2 1.4, tile                whole sign-off        +24.1   0     +11.6  --       0     3,944      release_1_4
1g2 1.4, top                 whole sign-off        +9.3    0     +0.4   --       0     2,953      release_1_4
1g2 1.4, flat                routed, extracted     +5.2    0     +2.0   --       --    --         release_1_4
1g2 1.4, tile recovered      whole sign-off        +19.2   0     +11.6  --       0     3,949      release_1_4
1g2 1.4, top recovered       whole sign-off        +9.3    0     +0.3   --       0     2,958      release_1_4
1g2 1.4, flat recovered      routed, extracted     +7.0    0     +1.7   --       --    --         release_1_4
release 1.4, tile            whole sign-off        +17.0   0     +11.3  --       0     3,956      release_1_4
release 1.4, top             whole sign-off        +15.5   0     +9.3   --       0     3,105      release_1_4
release 1.4, flat            routed, extracted     +9.7    0     +9.2   --       --    --         release_1_4
release 1.4, tile recovered  whole sign-off        +16.1   0     +11.3  --       0     3,962      release_1_4
release 1.4, flat rec., 1st  routed, extracted     -0.5    -0.5  +9.1   --       --    --         release_1_4
release 1.4, top recovered   whole sign-off        +16.2   0     +9.2   --       0     3,114      release_1_4
release 1.4, flat recovered  routed, extracted     +12.0   0     +9.1   --       --    --         release_1_4
release 1.4, ECO'd top       whole sign-off        +16.4   0     +9.2   --       0     3,114      release_1_4
release 1.4, flat ECO'd      routed, extracted     +11.8   0     +9.1   --       --    --         release_1_4
1.5, top, audit timed out    whole sign-off        +16.7   0     +9.5   --       0     3,288      release_1_5
1.5, top, patience 3         whole sign-off        +16.7   0     +9.5   --       0     3,288      release_1_5
1.5, top recovered           whole sign-off        +16.7   0     +9.3   --       0     3,297      release_1_5
1.5, flat                    routed, extracted     +16.9   0     +9.5   --       --    --         release_1_5
1g2 1.5, top, audit timed o. whole sign-off        +9.9    0     +6.5   --       0     3,276      release_1_5
1g2 1.5, flat                routed, extracted     -4.8    -15.8 +8.7   --       --    --         release_1_5
1.5, ECO'd top               whole sign-off        +16.7   0     +9.3   --       0     3,297      release_1_5
1.5, flat recovered          routed, extracted     +14.7   0     +9.2   --       --    --         release_1_5
1.5, flat ECO'd              routed, extracted     +15.1   0     +8.4   --       --    --         release_1_5
1g2 1.5 b2, top              whole sign-off        +15.9   0     +6.5   --       0     3,276      release_1_5
1g2 1.5 b2, flat             routed, extracted     +1.9    0     +8.3   --       --    --         release_1_5
1g2 1.5 b2, tile recovered   whole sign-off        +19.2   0     +11.6  --       0     3,949      release_1_5
1g2 1.5 b2, top recovered    whole sign-off        +13.5   0     +5.1   --       0     3,280      release_1_5
1g2 1.5 b2, flat recovered   routed, extracted     +3.5    0     +8.7   --       --    --         release_1_5
============================ ===================== ======= ===== ====== ======== ===== ========== ================

The top's first placement (ACC_DEPTH 12, tile views written from a placed tile,
so an estimate) missed setup by 112.4 ps before repair, on ``gb_drain_ready``,
which fans out to 46 loads in the drain buffer; one repair step brought it to
+93.1 ps with 141 cells added.

The flat rows are ``make flat-timing`` on the netlists and parasitics of the
tile's and the top's whole sign-off runs, in functional mode at SS for setup
and the worst of both corners for hold (record ``flat_timing``). The first flat
row carries the layout tool's joint-input delay, which later rows leave out.
"No ECO" is the flow's final report at SS for setup and hold, as the flow reads
it; "partial sign-off" is ``signoff run --only slack,electrical``, except for
the trim at both corners, which ran ``--only slack,clocks``. Its flat row reads
that run's top files and the clean checkout's tile sign-off files.

Rows that start with ``1g2`` are the 1.2 GHz grade at 833 ps (``GRADE=1g2``).
Their flat row reads hold at SS, where the grade's global-buffer inputs are
shortest against the clock; at FF flat hold was -0.0 ps.

Rows that start with ``spares`` are the 1.0 GHz grade's spare base of release
1.2 before its release run. The trial's hold row is the layout tool's reading of
the spare pair of the write-data crossing under the base's constraints alone;
the three ``final, flow report`` rows after the whole sign-off are the changes
to the top's routed ECO tried against the closed base's flat-timing miss, and
``recovered, 450`` is the recovered top while the tile's recovery still read its
group ports against 450 ps.

Rows that start with ``1g2 1.3`` are the 1.2 GHz grade's two builds of release
1.3, which did not close; their TNS is sign-off's total of the missing
endpoints, or flat timing's. Rows that start with ``1g2 1.4`` and ``release 1.4`` are the
builds that sign release 1.4 of each grade, rows that start with ``1.5`` and
``1g2 1.5`` are release 1.5's first builds of each grade, whose top sign-offs
stopped at the timing audit's hour with every other check passed (later
``1.5`` rows are the same build's other levels), rows that start with ``1g2 1.5
b2`` are the grade's second build, from ``c198950`` and ``a05b121``, and ``1g2 1.3 copy`` is the
recovery run on a copy of release 1.3's closed levels of the grade. Rows that start with ``release 1.3`` are the
1.0 GHz grade's build that signs release 1.3 (runs 3 and 4 of its record).
