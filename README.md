# Dazhou-TDR

Dazhou-TDR is the operand distribution and partial-sum reduction ring of an
inference accelerator, built in ASAP7 for 1.0 GHz at the slow corner. A
controller at the west end splits each 256-bit operand flit from the global
buffer into a clockwise and a counterclockwise half, twelve hardened ring stops
(`tdr_tile`) copy the halves to their processing-element groups and add the
groups' FP32 partial sums into four accumulator banks, and a return ring sums
the banks in stop order and drains each reduced flit back to the global buffer.

![ECO'd top of release 1.5, 422.4 x 234.4 um: spare cells red, the 52 that the ECO of ERROR bit 7 used green](doc/images/tdr_top_spares.png)

**Version 1.5, both grades: every sign-off run passes.** The controller's
injector keeps every stop move within the interface's bound (at most 11 flit
slots, or 22 - 4 x d for a stop d stops from the start of the ring that it
moves onto), where release 1.4 lost up to 23. Behind a fence it counts, for
each stop, the halves that can be ahead of an awaited one, and sends a pad only
when both that count and the stop's budget are spent (interface, Descriptor
format). The benches, `make stop-moves`, `make pairing-opening` and the Murphi
model pass on it. Each grade was built from a fresh clone with the steps of the
statement of work's `make signoff` and `SIGNOFF_FLAGS=--record`, one whole
sign-off at a time (`runs/release_1_5.rst`):

- 1.0 GHz grade, build inputs of `812341e`, the tops' sign-offs run on
  `37a891a` and `c1b5921`, which change only the top configurations
  (`patience = 3`) and documents: `tdr_tile`, `tdr_top`, `tdr_tile_eco`,
  `tdr_top_eco` and `tdr_top_nonfinite` passed, and so did every project
  check, flat timing of the closed, recovered and ECO'd levels included.
- 1.2 GHz grade, tiles from `812341e` (unchanged files), top built again from
  `c198950`, whose routed ECO gives the registers behind the global buffer's
  inputs faster cells and fewer hold buffers, and its recovery from `a05b121`,
  which reads those inputs with 15 ps more budget: `tdr_tile_1g2`,
  `tdr_top_1g2`, `tdr_tile_1g2_eco` and `tdr_top_1g2_eco` passed, and so did
  every project check, flat timing included.

The release bars were not applied, since sign-off refuses `--release` together
with `--record`. The hand-offs are `make handoff HANDOFF_FROM=nonfinite`
(1.0 GHz grade, the ECO'd top with the recovered tile) and `make handoff
GRADE=1g2 HANDOFF_FROM=eco`.

**Version 1.4, both grades, build inputs of commit `81f760d`: every sign-off run passes.**
Release 1.4 mends the rest of a deadlock of the ring. A group that kept the
groups' contract with the 40 places of rule 4 could be filled by one ring's
halves while the half it waited for was held on the other ring, since later
flits whose other half left that ring early held no place behind it. Release
1.3 covered this for a group that paired the halves of a flit. Release 1.4
covers any group, whatever the order in which it uses its operands: the
controller keeps the stops that each ring's halves have named since the last
fence, and a flit whose half leaves its ring before such a stop waits for a
fence, or goes within the stop's budget and after a pad (interface, Descriptor
format). The locked bench's pairing run checks both forms of the group. Each
grade was built from a fresh clone with the statement of work's `make signoff`
and `SIGNOFF_FLAGS=--record`, with the last steps run again after the changes
that the run record gives (`runs/release_1_4.rst`). Every whole sign-off run
ended in SIGNOFF PASS (1.0 GHz grade: `tdr_tile`, `tdr_top`, `tdr_tile_eco`,
`tdr_top_eco`, `tdr_top_nonfinite`; 1.2 GHz grade: `tdr_tile_1g2`,
`tdr_top_1g2`, `tdr_tile_1g2_eco`, `tdr_top_1g2_eco`), and the project's own
checks passed on every closed, recovered and ECO'd level, flat timing across
both levels included. Later commits change the injector (version 1.5), its
tests, documents and records. The release bars were not applied, since sign-off
refuses `--release` together with `--record`. Its injector loses up to 23 flit
slots at a stop move.

**Earlier versions, each of which has the deadlock:**

- **Version 1.3, 1.0 GHz grade, build inputs of `4c915a3`:** the mend for a
  group that pairs halves; all five whole sign-off runs passed in the
  project's build folder, not from a clean checkout (`runs/release_1_3.rst`).
  The 1.2 GHz grade's closed levels passed there too, its recovered top did not.
- **Version 1.2, 1.0 GHz grade, commit `0ead7cb`:** spare cells in both
  levels' base layers and `ERROR` bit 7 as a metal-only ECO on them; all five
  whole sign-off runs passed under the release bars from a clean checkout, and
  flat timing of the closed base missed by 0.1 ps (`runs/release_1_2.rst`).
- **Version 1.1, 1.2 GHz grade, commit `4245e9f`: signed off.** The same block
  at 833 ps (`GRADE=1g2`); its four whole sign-off runs passed under the
  release bars from a clean checkout, and so did flat timing
  (`runs/release_1g2.rst`, Release 1.1, second run; closure in
  `runs/grade_1g2.rst`).
- **Version 1.0, 1.0 GHz grade, commit `c09bb23`: signed off.** Four whole
  sign-off runs passed under the release bars from a clean checkout
  (`runs/release.rst`).

An earlier version is rebuilt from its own commit: `git checkout COMMIT`, then
`make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release` (with `GRADE=1g2` and
the default thread count for version 1.1) with an empty build folder.

![routed top of the 1.2 GHz grade's release 1.5 build, 422.4 x 234.4 um](doc/images/tdr_top_1g2_release_1_5.png)

## Targets, 1.0 GHz grade, release 1.5

Every figure comes from the build that signs release 1.5's 1.0 GHz grade, a
fresh clone with `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record` and the
build inputs of `812341e`, the tops' sign-offs run again on `37a891a`, which
adds only `patience = 3` to their configurations (`runs/release_1_5.rst`):
*tile*, *top*, *tile ECO*, *top ECO* and *ECO'd top* are its whole sign-off
runs of `signoff/tdr_tile.toml`, `tdr_top.toml`, `tdr_tile_eco.toml`,
`tdr_top_eco.toml` and `tdr_top_nonfinite.toml`; *checks* are the project's own
scripts on the closed base, *ECO checks* on the recovered base and *ECO'd
checks* on the ECO'd top. The tiles' layouts are release 1.4's. Release 1.4's
figures are in `runs/release_1_4.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), 5% OCV, setup | 1.0 ns, 30 ps uncertainty | closed: tile +17.0 ps, top +16.7 ps, flat +16.9 ps; recovered: tile +16.1 ps, top +16.7 ps, flat +14.7 ps; ECO'd top +16.7 ps, flat +15.1 ps | tile, top, tile ECO, top ECO, ECO'd top; checks, ECO checks, ECO'd checks (flat timing) |
| hold at FF, 10 ps uncertainty | met | closed: tile +11.3 ps, top +9.5 ps, flat +9.5 ps; recovered: tile +11.3 ps, top +9.3 ps, flat +9.2 ps; ECO'd top +9.3 ps, flat +8.4 ps | as above |
| shift mode, 100 MHz | met, `scan_en` timed from its pin | closed top +427.9 ps of setup, +9.5 ps of hold; flat +427.9 ps; the register clock's 58 scan enables held at 1 (Open items) | top; checks (flat timing) |
| register clock | 4.0 ns, asynchronous | met, crossings bounded by 1.0 ns, bit 7's spare flops included | top, top ECO, ECO'd top (slack, crossings) |
| global-buffer, group, register ports | 650, 400, 2000 ps | sdc check passes | top, top ECO, ECO'd top (sdc) |
| tile clock pins at the top | within 10 ps of each other | 1.7 to 1.8 ps at SS, 1.8 to 1.9 ps at TT and at FF (closed, recovered, ECO'd) | checks, ECO checks, ECO'd checks (clock report) |
| controller's registers against the tiles' | within 30 ps | 3.2 to 3.3 ps early at SS, 0.1 to 0.2 ps early at TT, 1.3 to 1.5 ps late at FF; port registers within 20.1 ps of the mean | as above |
| operand hop; return hop | at most 3; at most 7 cycles | 2; 5 | tile (bench `forward`) |
| sustained operand injection; drain burst | at least 1900; 950 flits per 1000 cycles | 2000; 1000 | top, ECO'd top (bench `workload`, `drain`) |
| pairing and program-order groups of 40 flits | no deadlock (groups' contract, rule 4) | bench `pairing` (`check_pairing_order`, two forms, and `check_program_order`) passes; `make pairing-opening` (three forms) passes and its broken twin fails | top, ECO'd top (bench, gatesim); CI |
| rate at a stop move | at most 11 flit slots, or 22 - 4 x d where more (interface, Group ports) | 22, 18, 14, 10, 6 and 2 flit slots as stops 0 to 5 move onto the clockwise ring (mirrored for stops 11 to 6), 1 as stop 5 or 6 moves away from its nearer ring, none at any other move; release 1.4's injector fails it (`make stop-moves-broken`) | own script (`make stop-moves`); CI |
| `ERROR` bit 7 | set by an infinity or NaN in any lane of a return flit, sticky, write-one-to-clear | bench `nonfinite` and `nonfinite_regs` pass with the other runs on the patched RTL and its netlists; equivalence with the patched synthesis | ECO'd top (bench, gatesim, equiv) |
| metal-only ECO | no cell added, moved, removed or resized | 0, 0, 0, 0; base layers, pins, outline and ports frozen; 52 spares used (3 flip-flops, 47 gates, 2 hold buffers), at most 31.6 um from their inputs; 135 nets routed again | ECO'd top (frozen, goals) |
| Vt mix, tile | SLVT at most 35%, RVT at least 30% | closed 5.6% SLVT, 77.6% RVT; recovered 2.0% SLVT, 89.1% RVT | checks; ECO checks |
| Vt mix, top's own cells | SLVT at most 35%, RVT at least 30% | closed 5.6% SLVT, 88.4% RVT; recovered 1.8% SLVT, 94.9% RVT | checks; ECO checks; ECO'd checks |
| standard-cell leakage at TT | recorded before and after recovery | closed: tile 0.0221 mW, top 0.0212 mW, all levels 0.2866 mW; recovered: tile 0.0110 mW, top 0.0100 mW, all levels 0.1414 mW (sign-off's power check: tile 0.0256 to 0.0121 mW, top 0.0284 to 0.0120 mW, goals 0.0125 and 0.022) | checks; ECO checks; all five (power) |
| tile utilization | 60% | 60.5% at the floorplan, 67.8% routed | checks; tile |
| channels | at most 12 um | 4.7 to 5.1 um in the rows, 11.9 um between them, 11.8 um at the east end | checks |
| static IR drop, tile; top | 1%; 2% of the 3% per rail | 0.34%; 1.18% with the tiles' power | tile, top |
| DRC, LVS | no marker beyond a stock block's; clean | clean at both levels, closed, recovered and ECO'd (DRC in the deck's sampled windows) | all five |
| coverage, mutants | sign-off's bars | 100% of lines and branches at both levels; tile 30 of 30, top 28 of 30 (the injector's pad condition, which `make stop-moves` catches, and the known adder survivor) | tile, top |
| tile size; top's own size | about 25,000 (limit 50,000); about 16,000 (limit 32,000) cells | 21,130 synthesized, 26,003 placed; 11,250 synthesized, 22,507 placed | tile; top |
| block and tile outline | as released | 422.39 x 234.36 um, 98,991 um2; 59.238 x 105.30 um | top, tile (goals); checks |

The spares (240 cells in the tile, 519 at the top) are those of release 1.2
(`runs/spares.rst`). The ECO of bit 7 took 3 spare flip-flops, 47 spare gates
and 2 spare buffers for hold of the top, no farther than 31.6 um from their
inputs (`runs/release_1_5.rst`). The recovery raised 3,117 cells of the tile and
1,411 of the top to a higher threshold and resized 191 and 169, as in the joint threshold allocation and sizing of "Design
Optimizations of a High Performance Microprocessor Using Combinations of
Dual-VT Allocation and Transistor Sizing", sections II and III.

## Targets, 1.2 GHz grade, release 1.5

Every figure comes from the build that signs release 1.5's 1.2 GHz grade, a
fresh clone with the build inputs of `812341e` (`GRADE=1g2 FLOW_THREADS=4
SIGNOFF_FLAGS=--record`), its top built again from `c198950` and its recovery
from `a05b121` (`runs/release_1_5.rst`): *tile*, *top*, *tile ECO* and *top ECO*
are its whole sign-off runs of `signoff/tdr_tile_1g2.toml`, `tdr_top_1g2.toml`,
`tdr_tile_1g2_eco.toml` and `tdr_top_1g2_eco.toml`; *checks* and *ECO checks*
are the project's own scripts on the closed and on the recovered levels. The
tiles' layouts are release 1.4's. Release 1.4's figures are in
`runs/release_1_4.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), 5% OCV, setup | 833 ps, 30 ps uncertainty | closed: tile +24.1 ps, top +15.9 ps, flat +1.9 ps; recovered: tile +19.2 ps, top +13.5 ps, flat +3.5 ps | tile, top, tile ECO, top ECO; checks and ECO checks (flat timing) |
| hold at FF, 10 ps uncertainty | met | closed: tile +11.6 ps, top +6.5 ps (+12.2 ps at SS), flat +8.3 ps at FF and +11.2 ps at SS; recovered: tile +11.6 ps, top +5.1 ps (+12.1 ps at SS), flat +8.7 ps at FF and +13.0 ps at SS | as above |
| shift mode | met, `scan_en` timed from its pin | closed top +319.1 ps of setup; flat +305.1 ps | top; checks (flat timing) |
| register clock | 4.0 ns, asynchronous | met, crossings bounded by 833 ps | top, top ECO (slack, crossings) |
| global-buffer, group, register ports | 542, 334, 2000 ps | sdc check passes | top, top ECO (sdc) |
| tile group ports; ring, return and status | 384 ps; derived from the links | 384 ps (the tile's recovery reads 414 to 470 ps in and 421 ps out, as the routed top leaves them); 480 ps from the 116 ps longest link | tile (sdc) |
| tile clock pins at the top | within 10 ps of each other | 1.7 to 2.1 ps at SS, 1.8 to 2.2 ps at TT, 3.0 to 3.4 ps at FF (closed and recovered) | checks, ECO checks (clock report) |
| controller's registers against the tiles' | within 30 ps | 8.7 to 9.4 ps early at SS, 5.5 to 5.8 ps at TT, 3.7 to 3.9 ps at FF; port registers within 18.4 ps of the mean | as above |
| operand hop; return hop | at most 3; at most 7 cycles | 2; 5 | tile (bench) |
| sustained operand injection; drain burst | at least 1900; 950 flits per 1000 cycles | 2000; 1000 | top (bench) |
| pairing and program-order groups of 40 flits | no deadlock (groups' contract, rule 4) | bench `pairing` (`check_pairing_order` and `check_program_order`) passes | top, top ECO (bench, gatesim) |
| rate at a stop move | as for the 1.0 GHz grade | the same injector, measured at the RTL (`make stop-moves`) | own script; CI |
| Vt mix, tile | SLVT at most 35%, RVT at least 30% | closed 6.2% SLVT, 76.9% RVT; recovered 2.3% SLVT, 87.8% RVT | checks; ECO checks |
| Vt mix, top's own cells | SLVT at most 35%, RVT at least 30% | closed 17.9% SLVT, 75.5% RVT; recovered 3.5% SLVT, 92.4% RVT | checks; ECO checks |
| standard-cell leakage at TT | recorded before and after recovery | closed: tile 0.0251 mW, top 0.0456 mW, all levels 0.3471 mW; recovered: tile 0.0123 mW, top 0.0130 mW, all levels 0.1610 mW (sign-off's power check: tile 0.0314 to 0.0142 mW, top 0.0524 to 0.0147 mW) | checks; ECO checks; tile, top, tile ECO, top ECO (power) |
| static IR drop, tile; top | 1%; 2% of the 3% per rail | 0.37%; 1.42% with the tiles' power (recovered 1.41%) | tile, top, tile ECO, top ECO |
| DRC, LVS | no marker beyond a stock block's; clean | clean at both levels, closed and recovered (DRC in the deck's sampled windows) | all four |
| coverage, mutants | sign-off's bars | 100% of lines and branches at both levels; top survivors as for the 1.0 GHz grade | tile, top |
| tile size; top's own size | about 25,000 (limit 50,000); about 16,000 (limit 32,000) cells | 21,713 synthesized, 26,058 placed; 11,220 synthesized, 22,305 placed | tile; top |
| block and tile outline | as released | 422.39 x 234.36 um, 98,991 um2; 59.238 x 105.30 um | top, tile (goals); checks |

The grade's own changes are the drain buffer's port registers behind clock
gates that `gb_drain_ready` opens (`rtl/1g2/tdr_drain_buffer.sv`, equal to the
1.0 GHz grade's at every output in every cycle by `make drain-equivalence`), and
flow steps at the top's global-buffer inputs: the repair after the tree reads
the constraints after the parasitics and keeps hold buffers off the nets behind
the input buffers, and the routed top ends with a scripted hold repair
(`flow/tdr_top_1g2/hold_eco.tcl`) after the controller's clock has been
balanced to the tiles' on the routed wires (`flow/tdr_top_1g2/clock_balance.tcl`),
and then gives each register behind a global-buffer input that is still short of
setup a lower-threshold twin, faster gates on its path, fewer of the earlier hold
buffers there or a later clock within the port-register skew bound, where its
hold and the paths that it launches allow (`flow/tdr_top_1g2/input_register_eco.tcl`,
release 1.5).
That routed ECO and its hold repair read the global-buffer ports' setup budgets
from `constraints/tdr_top_1g2.route_eco.sdc`, lengthened by what flat timing was
measured to read less than the top alone, and the hold repair keeps 10 ps; the
top's recovery reads `constraints/tdr_top_1g2.recovery.sdc`, which allows for
the extraction difference on the wires to the tiles' pins and for what flat
timing reads less at the global buffer's ports. Sign-off and flat
timing read the functional constraints unchanged. The tile needed no change
beyond its constraints; its recovery reads the group ports against what the
routed top leaves them (`constraints/tdr_tile_1g2.recovery.sdc`), measured on
release 1.3's closed levels.

## Using it

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, a check that the top's generated bump
list matches its outline, `signoff run --only lock,design,bench,coverage,mutants`
at both levels and on the 1.2 GHz grade's top, the patched model's tests, the
check of the patched cases against the patched generator and `signoff run
--only lock,design,bench` of the ECO of `ERROR` bit 7 on the patched copies, the
third form of the pairing check (`make pairing-opening`, and
`make pairing-opening-broken`, which must fail), the cost of each stop move
against the interface's bound (`make stop-moves`, and `make stop-moves-broken`,
which runs release 1.4's injector and must fail), the proof that the grade's drain
buffer equals the 1.0 GHz grade's (`make drain-equivalence`, and
`make drain-equivalence-broken`, which must find a counterexample), the tile's
flow through placement with its placement and floorplan checks, equivalence of
the placed tile with the RTL, early sign-off of the placed tile, the tile's
routed views, the top's placement with its floorplan check, and early sign-off
of the placed top, and ends with a `N passed, N failed` line.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole
sign-off of each, and runs the project's own checks: the scan shift simulations,
the four-state reset simulation, the Vt mix and leakage, the floorplan figures,
the clock report, flat timing across both levels, both floorplan checks, the
bump-list check and the mutant proof. It then runs the leakage recovery of each
level on a copy of its closed database (`make tile-eco top-eco`, scripts in
`eco/`), the whole sign-off of each recovered level
(`signoff/tdr_tile_eco.toml`, `signoff/tdr_top_eco.toml`), the same checks on
the recovered levels (`make eco-checks`, which also writes the record
`build/eco/leakage_recovery.rst`), the clock report on the recovered levels
(`make eco-clock-report`) and the hand-off of the recovered design. For the
1.0 GHz grade it then makes the metal-only ECO of `ERROR` bit 7 on the
recovered top (`make nonfinite-eco`: the patched RTL in `eco/nonfinite/`
synthesized in the spare types, its cones taken by `scripts/eco_cones.py` and
wired onto spares by `eco/spare_eco.tcl`), signs it off
(`signoff/tdr_top_nonfinite.toml`), runs the same checks on it (`make
nonfinite-checks`) and hands it off with the recovered tile (`make handoff
HANDOFF_FROM=nonfinite`, into `build/handoff_nonfinite`). Every step runs even
when one before it failed, and the target fails at the end. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars to every run.

`GRADE=1g2` on any of these targets selects the 1.2 GHz grade: its constraints
(`constraints/tdr_*_1g2.*.sdc`), its sign-off configurations
(`signoff/tdr_*_1g2*.toml`), its top's flow settings and hooks
(`flow/tdr_top_1g2/`), its RTL variant of the drain buffer (`rtl/1g2/`) and its
build folders under `build/1g2`. `make signoff GRADE=1g2` also runs the drain
buffer's proof. `make path-classes` reports the worst slack by class of path on
a saved stage of each level, `make top-link-delays` measures the links between
stops on the routed top, and `make cell-origins` counts each level's cells by
the step that made them.

The 1.0 GHz grade's spare cells are placed by `flow/spares/`, which only that
grade passes to the flow. `make spare-figures` counts them by type with their
area and TT leakage on every database of the grade, and `make spare-images`
draws `doc/images/tdr_tile_spares.png` and `tdr_top_spares.png`. `make
nonfinite-sources` writes the patched copies of the RTL, model, bench and cases
into `build/nonfinite/src`, and `make nonfinite-bench` runs every top run on
them in the simulator.

`make tile-views top-views` write the abstract LEF and per-corner Liberty views,
and `make handoff` collects each level's database, DEF, GDS, views, netlist,
SPEF, SDC of each mode, scan record and Vt records into `build/handoff` (the
grade's into `build/1g2/handoff`) with a manifest, once they match the sign-off
runs (`doc/integration.rst`, Hand-off); `HANDOFF_FROM=eco` takes the recovered
design. `make model` runs the Murphi models (`make deps` installs rumur), `make
mutant-proof` proves the top's surviving mutant invisible (`make
mutant-proof-broken` must find a counterexample), `make tb-tile tb-top` runs
every testbench run in the simulator, and `make cases` regenerates the model's
test cases. `make top-bumps` regenerates the top's bump list
(`signoff/tdr_top.bumps.toml`) after a change to the outline, the channels or
the power grid. The layout targets are listed in `tools/README.rst`.

## What the project needs

The machine's `signoff` command is the project's sign-off; only a SIGNOFF PASS
is signed off. The team's synthesis, layout, simulation and equivalence tools,
OpenROAD, OpenROAD-flow-scripts with its asap7 platform, Verilator, KLayout
(with its Python module, for the spare pictures) and Python 3 are also needed, and the mutant proof and the drain buffer's proof
need SymbiYosys, Yosys and Yices. `tools/` holds everything that names the team's tools, with their
versions and which tool runs each step.

## RTL freeze

The RTL was frozen once both levels passed their benches with every line and
branch covered and reached GDS and SIGNOFF PASS; a later change needs a reason
from a report, a review or a failing test. Release 1.3 changed it for the
pairing run's deadlock: the injector (placeholders, fences), the operand sinks
(which report a fence) and the stops' operand paths (which pass a placeholder
on). Release 1.4 changed the injector alone, for a group that uses its
operands in program order (named stops per ring, budgets and pads), and
release 1.5 changed it again for the rate of a stop move (ahead counts for
each stop). The tile catches 30 of 30 and 20 of 20 of sign-off's mutants and
the top 28 of 30 and 20 of 20 (Open items), every line and branch covered; the tile has 21,130
synthesized cells and the top's own 11,250 (9,561 in release 1.4). The outline is
a tile of 59.238 x 105.30 um and a die of 422.39 x 234.36 um (98,991 um2).

## Open items

`tb/pending` and `signoff/pending` are empty: every level of both grades passes
every sign-off check and every project check in release 1.5's builds.

These remain open or unchecked:

- The 1.2 GHz grade's global-buffer inputs close flat timing with little to
  spare in release 1.5 (+1.9 ps of setup at SS at `desc_skid.skid_data[5]`,
  +2.2 ps at `slot_parity[12]`), while the top's own sign-off reads +15.9 ps.
  Flat timing counts the input budget from a register 14.4 to 14.7 ps later in
  the tree than the top's reference, where the grade's routed ECO allows 9 ps
  for it (`constraints/tdr_top_1g2.route_eco.sdc`) and its recovery, since
  release 1.5, 15 ps. The gap was 3.9 ps when release 1.1 measured it; why the
  two references now sit that far apart was not found. The step for registers behind those inputs
  (`flow/tdr_top_1g2/input_register_eco.tcl`) reads hold with no margin in the
  routed ECO's reading, which read these registers' hold 2.0 to 12.6 ps below
  sign-off's in the first build; a later build may read otherwise.
- Release 1.5 did not run `make signoff` as one target from a clean checkout:
  its steps ran one by one in two fresh clones, and the 1.2 GHz grade's top and
  recovered top were built again in its clone after the changes of `c198950`
  and `a05b121`, with the stages whose inputs did not change (the tiles, the
  top's synthesis) kept.
- A whole sign-off of the top takes 57 to 110 minutes, most of it in the
  single-threaded timing audit, so the three top sign-offs of the 1.0 GHz
  grade's `make signoff` and the two of the 1.2 GHz grade's take five hours or
  more when they run one at a time.
- The 1.2 GHz grade's top takes its controller fence away before the clock tree
  and holds port buffers through the repair after it; the 1.0 GHz grade keeps
  the fence, so its tree's leaves stand at the column's edges, although its
  tree met its limits. The grade's routed ECO ends with a threshold step whose
  9 ps aim for the global buffer's inputs follows from sign-off's timer placing
  the mean clock arrival 9.1 ps later than the layout tool's; that difference
  was measured on one build and not explained.
- In the 1.2 GHz grade's shift mode, sign-off's crossing search found write-data
  bits of the register port with no qualifier in release 1.3's builds, a
  different set in each, and none in release 1.4's, whose configurations
  therefore have no entry for them in shift. A later build may need it again.
- Release 1.4's builds ran `make signoff` with `--record` from fresh clones, not
  under the release bars, which sign-off refuses together with `--record`.
- In shift mode the scan enables of the register clock's 58 scan flip-flops
  (the register side of the port and its spare flip-flops) are held at 1 and not
  timed. Into them the scan enable would be a crossing from the core clock,
  which the specification bounds by 1 ns, and its 5 ns budget can't meet that.
  Every other scan enable and clock-gate test enable is timed from the pin.
- The mend's bound of 38 flits, its ahead counts and its budgets are derived
  in the plan (Group buffer depth) and tested by the pairing run's checks. The
  Murphi model `pairing.m` checks the placeholders, fences, pads, named stops,
  ahead counts and per-stop deficits at three stops, with streams of two
  descriptors and a third of one shape that may start only while a fence is
  out, and its six switches each fill a group. Its groups' places and budgets
  are not tight (the pairing group passes with 7 places of 12, and a budget of
  7 passes where the model gives 0), so neither the full-size bound nor the
  budgets are proved, and streams of three descriptors of every shape were not
  checked.
- `make stop-moves` measures the cost of a stop moving between the rings on one
  workload (rounds of 16 flits, every group ready). No run measures a slow
  group's effect on the fence's round trip, and so none measures the rate once
  a stop's ahead count has reached 38 while the fence is out, where every flit
  for that stop follows a pad until the deficit is back within the budget.
- The pad condition's mutant of the injector survives sign-off's top bench,
  which keeps the full rate with it, since without pads a held flit waits for
  the fence. `make stop-moves` catches it (32 cycles without a send where a
  stop named on both rings goes back to one, against 8), in a copy of the
  injector with the mutation, run by hand.
- The tile's bench never offers a flit with mask 0, so the stop's placeholder
  forwarding is exercised only at the top, by the pairing runs.
- The leakage recovery's allowance after routing was raised from 2.5 to 6.5 ps
  of setup under an endpoint's margin, after the top's drain outputs lost
  5.1 ps to rerouting with no move on their paths; sign-off and flat timing
  judge the result as before. The recovered tile's leakage goal (the project's
  own) moved from 0.012 to 0.0125 mW.
- The spare ECO's slew step (a spare buffer for a base net that the patch
  loads past 300 ps in the layout tool's reading, against sign-off's 320 ps)
  has buffered one net, which the layout tool read at 567 ps and sign-off at
  527 ps. The 1.0 GHz grade's top recovery reads the global buffer's outputs
  against 30 ps more budget since release 1.4, which keeps the drain outputs'
  slack that flat timing needs.
- `eco/spare_eco.tcl` and `scripts/eco_cones.py` match nets by random
  simulation with the scan enable held at 0; equivalence of the ECO'd top with
  the patched synthesis rests on sign-off's own check.
- The tile's spares are not used by any ECO yet, so only the top's have been
  shown to carry a change.
- Sign-off's 30 mutants of the ECO'd top's patched RTL drew none from the
  logic of bit 7 in release 1.2's and 1.3's builds, and release 1.4's draw
  (27 of 30 caught, the top's three survivors) was not searched for it; that
  logic is tested by the patched bench's own runs.
- One mutant survives at the top: `underflow_carried` held at 0 in one inject
  adder. It can't be seen at the ports, since a rounding carry into the
  exponent never underflows. Sign-off counts it as a survivor (28 of 30 with
  the one in the injector, above the bar of 26). `make mutant-proof`, outside
  CI, proves the adder equal to its mutated copy by k-induction at depth 6
  (`runs/mutant_proof.rst`); it passed again in release 1.5's builds.
- The 1.0 GHz grade's enable fan-out of `gb_drain_ready` has a window of about
  20 ps at SS between its 650 ps setup budget and its 0 ps hold budget
  (`runs/outline_closure.rst`). The 1.2 GHz grade loads those registers through
  clock gates instead.
- Sign-off's DRC deck ran on a random sample of windows (about a fifth of the
  top's, half of the tile's); DRC of the whole die was not run.
- The top's timing views leave out the register port's crossing bounds
  (`set_max_delay` with `-to`), which the timing model cannot hold, so those
  arcs may be tighter than the block needs.
- Flat timing runs in the layout tool with its joint-input delay off, to match
  sign-off's timer (see `runs/flat_timing.rst`).
- GDS files carry the time they were streamed, so a rebuilt level needs its
  sign-off run again before the top's levels check accepts it.
- The figures in `runs/signoff.csv` were recorded by release 1.5's builds
  (`signoff run --record`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review (`design_review.rst`), the integration notes (`integration.rst`), pictures |
| `eco/` | the leakage recovery, the spare-cell ECO script (`spare_eco.tcl`), and the patches of `ERROR` bit 7 (`nonfinite/`, applied by `nonfinite.mk`) |
| `rtl/` | SystemVerilog, one module per file; `rtl/1g2/` holds the 1.2 GHz grade's variant of a module |
| `tb/` | the testbenches of both levels and the open-items list `tb/pending` |
| `model/` | the bit-exact reference model, its case generator, and the Murphi models |
| `formal/` | the proof of the top's surviving adder mutant and the drain buffer's proof of equivalence |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `tests/benches/` | the patches of a copy of the bench and RTL for `make pairing-opening` and its broken twin |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, grid, scan and clock scripts of each level; `flow/tdr_top_1g2/` the 1.2 GHz grade's top settings and repair hooks; `flow/spares/` the 1.0 GHz grade's spare cells |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both grades, the locked limits and the top's generated bump list |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | the make includes and scripts of the team's tools |
