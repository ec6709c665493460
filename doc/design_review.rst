Dazhou-TDR design review
========================

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the budgets. A second
reading of the plan later added cases 13 to 15, and the slot-protocol model
found case 16. The 1.2 GHz grade was reviewed against the released design's
recorded paths, which gave cases 17 to 19, and the spare cells and the
metal-only ECO of ``ERROR`` bit 7 were worked through the released RTL,
constraints, sign-off configuration and floorplan check, which gave cases 20 to
24. Case 25, found after release 1.2, works flits with one empty or
early-leaving half through the bound of case 13, and case 26, found after
release 1.3, works a group that uses its operands in program order through the
same bound. Case 27, found after release 1.4, measures a stop's move between
the rings against the interface's bound. Each row gives the failing case
as found, its severity, what the plan does about it, and the test or run that
covers it. Tile runs are ``tdr_tile_tb`` with the named ``+test``, top runs are
``tdr_top_tb`` likewise, and both are listed in the sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A descriptor delivered only its own tag, so a group could not name the
       slot in its inject; slot 3 was never reserved and the next opening of
       slot 3 blocked the queue.
     - high
     - The eject tag carries slot, round parity and direction; the
       descriptor keeps a 2-bit operand kind.
     - top ``workload`` and every other top run: the group models build the
       inject tag from the eject tag alone
   * - 2
     - A stop named in both masks received the two halves interleaved with
       identical tags, and two stops saw them in opposite orders.
     - medium
     - Direction bit 5 in the eject tag; order is kept within a direction and
       free between them.
     - tile ``both_dirs``; top ``pairing``
   * - 3
     - A slot reopened with a mask that left out stop 7; stop 7's group never
       saw the round, its early last partial was dropped on the held entry,
       and the slot was never reserved again.
     - high
     - An opening descriptor must name every stop (dropped with
       ``DESC_MASK`` otherwise); a group injects for a round only after a flit
       of it.
     - slot-protocol model, switch ``CHECK_MASK``; top ``errors``
   * - 4
     - A descriptor naming slot 13 with ``ACC_DEPTH`` 12 waited for a slot
       that does not exist, and the queue filled.
     - medium
     - Dropped at the head with its operand flits, error ``DESC_SLOT``.
     - top ``errors`` (slot ``ACC_DEPTH`` and 15)
   * - 5
     - A duplicate partial after the return was added into the empty entry
       and seeded the next round.
     - medium
     - A parity bit per slot in both tags, kept by the controller and every
       stop; a partial of the wrong parity is dropped with an error.
     - tile ``accumulate`` and ``errors`` (late duplicate); slot-protocol
       model, switch ``CHECK_PARITY``
   * - 6
     - A core reset just after the core acknowledged let the register side
       return read data 0 and raise ``cfg_ack``; a register-side reset could
       zero the fields while the core sampled them.
     - medium
     - Holding registers without reset that change only through the
       handshake; ``cfg_ack`` held low while a synchronized copy of the core
       reset is asserted.
     - top ``reset_core`` and ``reset_reg``
   * - 7
     - With ``cfg_req`` synchronized straight from the pin, the core sampled
       the fields before they were registered, and read data driven from the
       core domain could not meet its bound.
     - medium
     - The request is registered with its fields on ``reg_clk`` and only that
       register is synchronized; read data is loaded into a ``reg_clk``
       register before ``cfg_ack`` rises.
     - top ``regs`` (back-to-back accesses at random phases); sign-off
       crossings
   * - 8
     - Adding the top tree and tile insertion delay to the port budgets left
       the output paths 100 to 230 ps short.
     - rejected as stated
     - Budgets count from the mean clock arrival at the level's registers, so
       insertion cancels; port-register skew is bounded at 30 ps and the
       controller is balanced to the tiles.
     - sign-off clocks (port skew) at both levels; flat timing script
   * - 9
     - A register behind a clock gate whose enable leaves out the reset never
       sees the reset.
     - medium
     - Every clock gate's enable includes the reset.
     - four-state reset simulation; gate-level simulation from all ones
   * - 10
     - A group that holds ``grp_eject_ready`` low until the other half arrives
       blocks the direction that would bring it.
     - medium
     - Eject ready depends only on the group's buffer space (contract rule 3).
     - top ``stalls`` (random eject stalls by buffer space)
   * - 11
     - Rounds of a few flits cannot sustain two flits a cycle, since a round
       takes about 90 cycles to turn round.
     - medium
     - The plan states the round time; the workload uses rounds of at least
       16 flits; the interface gives the rate for shorter rounds.
     - top ``workload`` (figure ``operand_flits_per_kcycle``)
   * - 12
     - Tile area underestimated; east turn overstated; normalize and round
       may not fit one stage; the top grid must reach the controller and
       channels.
     - low
     - Estimates corrected in the plan, and rederived from the first
       synthesis.
     - no separate test; the synthesis and placement records
   * - 13
     - Both masks name stop 0, whose group waits for both halves with a
       16-flit buffer. Sixteen CW halves fill it while the CCW halves are 22
       cycles behind, the eject register holds the next CW flit, and injection
       stops in both directions for good.
     - high
     - The contract asks a group that pairs halves to buffer at least 40
       flits, above the 38 that the opposite direction can hold, since every
       later flit keeps a place on that ring behind the awaited half (case 25;
       plan, Group buffer depth).
     - top ``pairing`` (groups of depth 40, both directions to the same stops,
       random stalls); slot-protocol model, switch ``LARGE_PAIR_BUFFER``
   * - 14
     - After a core reset in mid-round, a group that is not reset injects its
       old partial with parity 0; the stop's parity was reset to 0, so the
       partial is added into the next round of the slot.
     - medium
     - The contract requires every group to discard operands and pending
       partials while ``rst_n`` is low (rule 5).
     - top ``reset_core`` (group models reset with the core); slot-protocol
       model, switch ``RESET_GROUPS``
   * - 15
     - An opening descriptor with a count of 0 opened the slot, sent nothing,
       and the next opening of the slot waited at the head for ever with no
       error.
     - medium
     - A count of 0 is invalid: the descriptor is dropped at the head, the
       slot is unchanged, and ``DESC_COUNT`` is set.
     - top ``errors``; slot-protocol model, switch ``CHECK_COUNT``
   * - 16
     - A group sent its last partial on the CW half alone while the CCW half
       was held behind traffic to a slow group; the slot drained and reopened,
       and the old CCW half arrived with the other parity and was taken as the
       next round's.
     - medium
     - Contract rule 2 now asks for every half that names the stop before the
       last partial.
     - slot-protocol model, switch ``LAST_AFTER_ALL_OPERANDS``; top
       ``pairing`` and ``stalls`` (the group models wait for every half)
   * - 17
     - At 833 ps with the statement of work's absolute budgets of 650 and
       400 ps, the released worst global-buffer input (``gb_op_data[177]``,
       +11.8 ps flat at 1.0 GHz) misses by about 155 ps, and by about 17 ps
       even at FF, beyond any threshold swap.
     - high
     - The grade keeps the buffer's and the groups' share of the cycle,
       65% and 40%: 542 and 334 ps, minimum 0, in the grade's own limits.
     - sign-off of ``tdr_top_1g2`` (``sdc``, ``slack``) and the grade's flat
       timing (``runs/grade_1g2.rst``)
   * - 18
     - The 5% derates on the top's tree of about 457 ps cost about 55 ps on
       each global-buffer path at any period, so an input keeps about 206 ps
       for cells, wire and setup, while hold at FF does not ease; the
       ``gb_drain_ready`` enable tree (20 to 45 ps of window at 1.0 GHz) ends
       near -48 ps setup or -16 ps hold.
     - high
     - The grade's drain buffer loads its port registers through a clock gate
       that ``gb_drain_ready`` opens, and forms the queue count ahead of the
       ready; the placed trial at 833 ps shows the classes before and after.
       The minimum budget stays at 0.
     - placed trial of the grade's top at SS and FF, its sign-off, flat timing
       at FF, and the port-by-port proof ``make drain-equivalence``
       (``runs/grade_1g2.rst``)
   * - 19
     - The tile's group budget scaled by the period (450 x 0.833 = 375 ps)
       overlaps the top's 334 ps by 8 ps, since the top's 50 ps of port
       buffer, wire and skew do not scale; the ring budget scaled alike cuts
       the link's share while the east turn keeps its delay.
     - low
     - Tile group budget 384 ps; ring, return and status budget 480 ps,
       derived from the longest link measured on the released top (116 ps at
       SS), which leaves 157 ps for a link. On the grade's routed top the
       group ports took more than 50 ps: 58.9 ps in and 86.2 ps out at SS,
       so the tile's leakage recovery reads them at 393 and 421 ps, and the
       closed tile keeps 384 ps.
     - flat timing of the grade (group and ring links at SS and FF),
       ``make top-link-delays GRADE=1g2`` on the grade's routed top, and
       ``make path-classes GRADE=1g2 PATH_CLASS_STAGE=6_final`` on both
       closed levels (``runs/grade_1g2.rst``, Recovery of the group ports)
   * - 20
     - Bit 7 of the write data needs a flip-flop on ``reg_clk`` in the request
       register and one on ``clk`` among the access registers. In the ECO both
       are spares with spare names, which the crossing bounds of the top's
       functional constraints (``*u_req_sync.meta*``, ``*u_reg_file.access_*``)
       and the sign-off configuration's held-data entries do not name. The
       pair is then timed as a synchronous path: about -190 ps of hold at FF,
       with no delay cell in a metal-only change, and the crossings check
       fails on an unlisted crossing.
     - high
     - The ECO has its own functional constraints, which read the base's and
       add the one-period bound and hold exception for the spare that it uses
       on ``clk``; its configuration lists the ``reg_clk`` spare as the same
       held-data crossing, with its reason.
     - sign-off of ``signoff/tdr_top_nonfinite.toml`` (crossings, slack,
       exceptions), flat timing of the ECO'd top, and the patched bench's run
       ``nonfinite_regs`` of back-to-back register accesses at random clock
       phases (``runs/nonfinite_eco.rst``)
   * - 21
     - A spare flip-flop with its pins tied is a plain flip-flop, or a scan
       flip-flop whose enable is not ``scan_en`` and which is on no chain; the
       tile's floorplan check fails all three, and registers made of such
       spares would be off scan.
     - high
     - Spare flip-flops are SDFHx1 on their region's clock, with the scan
       enable of a nearby flip-flop, stitched into the chains of their own
       clock domain (the register port's on the ``reg_clk`` chain), and not
       dont_touch. The ECO rewires only their data inputs.
     - the floorplan check of the spare base in CI, and the scan shift
       simulation through every chain on the spare base and on the ECO'd top
       (``runs/spares.rst``, ``runs/nonfinite_eco.rst``)
   * - 22
     - Both grades read the tile's configuration and the top's base
       configuration, and every stage stamp of either grade covers the shared
       hook scripts, so a spare step there would rebuild and change the
       1.2 GHz grade, whose top closed with +0.3 ps of hold at FF.
     - medium
     - The spare hooks and their settings stand in ``flow/spares/``, which
       only the 1.0 GHz grade passes to the flow and hashes into its stamps.
     - ``make -n`` of the 1.2 GHz grade's stage targets prints the same
       commands before and after, in the release run of 1.2
       (``runs/release_1_2.rst``)
   * - 23
     - Spares at about 2% of placed cells (518 with their ties, about 90 um2)
       take the tile from 63.4% to about 64.9% against the floorplan check's
       65%, while the 20 um rule needs only about a dozen clusters; at the
       top, 453 spares over about 25 clusters give about 18 cells each,
       against about 32 two-input gates for the exponent check by the drain
       buffer alone.
     - medium
     - Spares are sized by area and need: 12 full clusters in the tile on the
       20 um rule (240 cells, 28.9 um2), and at the top large clusters of 47
       gates and three flip-flops a clock at the register port and the drain
       buffer, beside full clusters over the controller column and small ones
       by the reset tree.
     - the floorplan check of the spare base (utilization), and the ECO's
       record of which spares took the patch and how far each stands from its
       inputs (``runs/spares.rst``, ``runs/nonfinite_eco.rst``)
   * - 24
     - The spare list named cells that the kit and the flow do not offer: the
       kit has no 2:1 mux, its lowest-leakage flavour is not loaded by the
       flow and is not counted by the Vt mix, and the minimum drives are on
       the levels' dont-use lists.
     - low
     - Spares are RVT at the smallest drive outside the dont-use list, with
       AO22, or AOI22 and an inverter, for a mux.
     - the Vt-mix check and the placement check on the spare base
       (``runs/spares.rst``)
   * - 25
     - Stop 1's group pairs halves with 40 places. A flit for stop 1 on both
       rings has its counterclockwise half held behind a slow group at stop
       5, and the flits after it name stop 1 on the clockwise ring alone,
       their counterclockwise half empty or naming stop 11 alone. Those
       halves take no place behind the held one, so the injector keeps
       sending; 40 clockwise halves fill the group, the shared eject register
       holds the next one, and the held half can never reach the group.
     - high
     - Every flit holds a place on both rings behind the flits sent before
       it: an empty half goes as a placeholder that the stops pass on to the
       ring's end. A flit whose half leaves its ring before a stop that the
       other ring's halves named since the last fence waits for a fence.
       Until both ring ends have taken it, a flit goes while one of two
       bounds for each stop allows it, or else after a pad. At most 38 halves
       then arrive ahead of an awaited one at any stop (plan, Group buffer
       depth).
     - top ``pairing`` (``check_pairing_order``, with the later flits'
       counterclockwise half empty and naming stop 11 alone), at both grades
       and on the top with ``ERROR`` bit 7; ``make pairing-opening``; the
       Murphi model ``pairing.m`` at three stops, whose switches for the
       placeholders, the fence and the pads each fill the pairing group
   * - 26
     - Stop 1's group uses its operands in program order with 40 places. A
       flit for stop 1 on the counterclockwise ring alone is held behind a
       slow group at stop 5, and the flits after it name stop 1 clockwise and
       stop 11 alone counterclockwise. No flit named stop 1 on both rings, so
       the injector of case 25 sends no fence; 40 clockwise halves fill the
       group, and the awaited half can never pass the shared eject register.
     - high
     - The injector keeps the stops named on each ring separately, so an
       exposed flit waits for a fence behind any earlier half for its stop on
       the other ring, paired or alone.
     - top ``pairing`` (``check_program_order``), at both grades and on the
       top with ``ERROR`` bit 7; the Murphi model ``pairing.m``, whose
       program-order group fills when a lone half's stops are not counted
       (switch ``LONE_HALVES``)
   * - 27
     - A stop that moves onto the ring that reaches it sooner loses up to 23
       flit slots (16 for stop 3, where the interface allows 11). While the
       fence is out, every exposed flit past the stop's budget follows a pad,
       although the other ring had not named the stop and no half can be
       ahead of an awaited one yet.
     - medium
     - The injector also counts, for each stop, the halves sent to it since
       the fence where the other ring had not named it since the awaited
       ring did, and lets flits go while that count or the budget allows.
       Flits that are not exposed are held as well once both are spent.
     - ``make stop-moves`` (every move within the interface's bound, and no
       unit more than 8 cycles without a send) and ``make
       stop-moves-broken``, which fails on the injector of case 26; the
       Murphi model ``pairing.m``, whose groups fill when flits that are not
       exposed go unheld (switch ``HOLD_UNEXPOSED``) or when the count ignores
       stops that both rings named (switch ``BOTH_FLAGS``)
