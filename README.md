# Dazhou-TDR

Dazhou-TDR is the operand distribution and partial-sum reduction ring of an
inference accelerator, built in ASAP7 for 1.0 GHz at the slow corner. A
controller at the west end splits each 256-bit operand flit from the global
buffer into a clockwise and a counterclockwise half, twelve hardened ring stops
(`tdr_tile`) copy the halves to their processing-element groups and add the
groups' FP32 partial sums into four accumulator banks, and a return ring sums
the banks in stop order and drains each reduced flit back to the global buffer.

![recovered top of the release run, 422.4 x 234.4 um](doc/images/tdr_top_small.png)

**Version 1.0, commit `c09bb23`: signed off.** One `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit rebuilt both
levels and both leakage-recovery ECOs to GDS, and each of the four whole
sign-off runs (`tdr_tile`, `tdr_top`, `tdr_tile_eco`, `tdr_top_eco`) ended in
SIGNOFF PASS under the release bars. The project's own checks passed on the
closed and on the recovered design, and the hand-off of the recovered design was
collected (`runs/release.rst`). The 1.0 GHz grade still builds as released: its
constraints, configurations, RTL, hooks and settings are unchanged, and `make
-n` of its stages prints the commands of version 1.0 (`runs/release_1g2.rst`).

**Version 1.1, 1.2 GHz grade, commit `4245e9f`: signed off.** The same block
at 833 ps (`GRADE=1g2`). One `make signoff GRADE=1g2 SIGNOFF_FLAGS=--release`
from a clean checkout of that commit rebuilt both levels and both
leakage-recovery ECOs to GDS, and each of the four whole sign-off runs
(`tdr_tile_1g2`, `tdr_top_1g2`, `tdr_tile_1g2_eco`, `tdr_top_1g2_eco`) ended in
SIGNOFF PASS under the release bars. The project's own checks passed on the
closed and on the recovered design, flat timing across both levels included,
and the hand-off of the recovered design was collected (`runs/release_1g2.rst`,
Release 1.1, second run). An earlier release run, of `f8225f3`, passed the four
sign-offs but missed flat timing by 2.1 ps; that is recorded beside it. The
closure is described in `runs/grade_1g2.rst`.

![recovered top of the 1.2 GHz grade's release run, 422.4 x 234.4 um](doc/images/tdr_top_1g2_small.png)

## Targets, 1.0 GHz grade

Every figure comes from the release run of `c09bb23` (`runs/release.rst`):
*tile*, *top*, *tile ECO* and *top ECO* are its whole sign-off runs of
`signoff/tdr_tile.toml`, `tdr_top.toml`, `tdr_tile_eco.toml` and
`tdr_top_eco.toml`; *checks* are the project's own scripts on the closed
levels, and *ECO checks* the same on the recovered levels (`make eco-checks`);
*recovery* is the ECO stage's own log. The handed-off design is the recovered
one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), 5% OCV, setup | 1.0 ns, 30 ps uncertainty | closed: tile +14.7 ps, top +19.1 ps, flat +12.1 ps; recovered: tile +13.2 ps, top +18.9 ps, flat +11.8 ps | tile, top, tile ECO, top ECO; checks and ECO checks (flat timing) |
| hold at FF, 10 ps uncertainty | met | closed: tile +10.8 ps, top +8.7 ps, flat +8.7 ps; recovered: tile +10.9 ps, top +8.7 ps, flat +8.7 ps | as above |
| register clock | 4.0 ns, asynchronous | met, crossings bounded by 1.0 ns | top, top ECO (slack, crossings) |
| global-buffer, group, register ports | 650, 400, 2000 ps | sdc check passes | top, top ECO (sdc) |
| tile clock pins at the top | within 10 ps of each other | 5.4 ps at SS, 3.2 ps at TT, 5.6 ps at FF | checks (`top-clock-report`) |
| controller's registers against the tiles' | within 30 ps | 7.3 ps early at SS, 5.4 ps at TT, 4.8 ps at FF | checks (`top-clock-report`) |
| operand hop | at most 3 cycles | 2 | tile (bench `forward`) |
| return hop, add included | at most 7 cycles | 5 | tile (bench `forward`) |
| sustained operand injection | at least 1900 ring flits per 1000 cycles | 2000 | top (bench `workload`) |
| drain burst | at least 950 flits per 1000 cycles | 1000 | top (bench `drain`) |
| Vt mix, tile | SLVT at most 35%, RVT at least 30% | closed 4.8% SLVT, 80.3% RVT; recovered 1.6% SLVT, 91.0% RVT | checks; ECO checks |
| Vt mix, top's own cells | SLVT at most 35%, RVT at least 30% | closed 3.3% SLVT, 92.9% RVT; recovered 1.1% SLVT, 97.1% RVT | checks; ECO checks |
| standard-cell leakage at TT | recorded before and after recovery | closed: tile 0.0188 mW, top 0.0135 mW, all levels 0.2395 mW; recovered: tile 0.0090 mW, top 0.0080 mW, all levels 0.1164 mW (sign-off's power check: tile 0.0215 to 0.0098 mW, top 0.0181 to 0.0093 mW, goals 0.012) | checks; ECO checks; tile, top, tile ECO, top ECO (power) |
| tile utilization | 60% | 60.7% at the floorplan, 67.6% routed | checks; tile |
| channels | at most 12 um | 4.698 to 5.130 um in rows, 11.880 between rows, 11.772 east | checks |
| static IR drop, tile | 1% of the 3% per rail | 0.45% | tile |
| static IR drop, top | 2% of the 3% per rail | 1.18% with the tiles' power, at the generated bump list | top |
| DRC, LVS | no marker beyond a stock block's; clean | clean at both levels, closed and recovered (DRC in the deck's sampled windows) | all four |
| coverage, mutants | sign-off's bars | 100% of lines and branches at both levels; tile 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | tile, top |
| tile size | about 25,000 cells (limit 50,000) | 21,264 synthesized, 25,901 placed | tile |
| top's own size | about 16,000 cells (limit 32,000) | 9,181 synthesized, 22,629 placed | top; checks |
| block outline | about 1.8 : 1, die at most 100,000 um2 | 422.39 x 234.36 um, 1.80 : 1, 98,991 um2 | top (goals); checks |
| tile outline | about twice as tall as wide, die at most 6,300 um2 | 59.238 x 105.30 um, 1.78 : 1, 6,237.8 um2 | tile (goals); checks |

The tile has 3,139.8 um2 of synthesized cells and 3,945.8 um2 routed. The Vt
mix was met before leakage recovery, since synthesis and repair used mostly RVT
cells, so the recovery ECO works on leakage alone: it raised 2,899 cells of the
tile and 889 of the top to a higher threshold and resized 123 and
143, ordered by leakage saved per picosecond of slack, as in the joint
threshold allocation and sizing of "Design Optimizations of a High Performance
Microprocessor Using Combinations of Dual-VT Allocation and Transistor Sizing",
sections II and III.

## Targets, 1.2 GHz grade

Every figure comes from the release run, the clean-checkout `make signoff
GRADE=1g2 SIGNOFF_FLAGS=--release` of `4245e9f` (`runs/release_1g2.rst`,
Release 1.1, second run): *tile*, *top*,
*tile ECO* and *top ECO* are its whole sign-off runs of
`signoff/tdr_tile_1g2.toml`, `tdr_top_1g2.toml`, `tdr_tile_1g2_eco.toml` and
`tdr_top_1g2_eco.toml`; *checks* and *ECO checks* are the project's own scripts
on the closed and on the recovered levels of that run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), 5% OCV, setup | 833 ps, 30 ps uncertainty | closed: tile +20.5 ps, top +6.4 ps, flat +2.4 ps; recovered: tile +19.3 ps, top +5.8 ps, flat +2.7 ps | tile, top, tile ECO, top ECO; checks and ECO checks (flat timing) |
| hold at FF, 10 ps uncertainty | met | closed: tile +11.4 ps, top +0.3 ps (+3.4 ps at SS), flat +7.5 ps at FF and +5.2 ps at SS; recovered: tile +11.5 ps, top +0.4 ps (+5.5 ps at SS), flat +8.8 ps at FF and +7.3 ps at SS | as above |
| register clock | 4.0 ns, asynchronous | met, crossings bounded by 833 ps | top, top ECO (slack, crossings) |
| global-buffer, group, register ports | 542, 334, 2000 ps | sdc check passes | top, top ECO (sdc) |
| tile group ports; ring, return and status | 384 ps; derived from the links | 384 ps (the tile's recovery reads 393 ps in and 421 ps out, as the routed top leaves them); 480 ps from the 116 ps longest link | tile (sdc) |
| tile clock pins at the top | within 10 ps of each other | 2.5 ps at SS, 2.9 ps at TT, 3.5 ps at FF | checks (`top-clock-report`) |
| controller's registers against the tiles' | within 30 ps | 7.7 ps early at SS, 9.2 ps at TT, 8.4 ps at FF | checks (`top-clock-report`) |
| operand hop; return hop | at most 3; at most 7 cycles | 2; 5 | tile (bench) |
| sustained operand injection; drain burst | at least 1900; 950 flits per 1000 cycles | 2000; 1000 | top (bench) |
| Vt mix, tile | SLVT at most 35%, RVT at least 30% | closed 6.5% SLVT, 82.0% RVT; recovered 2.5% SLVT, 90.2% RVT | checks; ECO checks |
| Vt mix, top's own cells | SLVT at most 35%, RVT at least 30% | closed 7.1% SLVT, 84.6% RVT; recovered 2.6% SLVT, 94.2% RVT | checks; ECO checks |
| standard-cell leakage at TT | recorded before and after recovery | closed: tile 0.0257 mW, top 0.0249 mW, all levels 0.3338 mW; recovered: tile 0.0124 mW, top 0.0117 mW, all levels 0.1605 mW (sign-off's power check: tile 0.0311 to 0.0143 mW, top 0.0310 to 0.0122 mW, goals 0.016) | checks; ECO checks; tile, top, tile ECO, top ECO (power) |
| static IR drop, tile; top | 1%; 2% of the 3% per rail | 0.36%; 1.41% with the tiles' power (recovered 0.36%; 1.41%) | tile, top, tile ECO, top ECO |
| DRC, LVS | no marker beyond a stock block's; clean | clean at both levels, closed and recovered (DRC in the deck's sampled windows) | all four |
| coverage, mutants | sign-off's bars | 100% of lines and branches at both levels; as for 1.0 (one top survivor, proved invisible) | tile, top |
| tile size; top's own size | about 25,000 (limit 50,000); about 16,000 (limit 32,000) cells | 21,662 synthesized, 25,989 placed; 9,022 synthesized, 22,713 placed | tile; top |
| block and tile outline | as released | 422.39 x 234.36 um, 98,991 um2; 59.238 x 105.30 um | top, tile (goals); checks |

The grade's own changes are the drain buffer's port registers behind clock
gates that `gb_drain_ready` opens (`rtl/1g2/tdr_drain_buffer.sv`, equal to the
1.0 GHz grade's at every output in every cycle by `make drain-equivalence`), and
flow steps at the top's global-buffer inputs: the repair after the tree reads
the constraints after the parasitics and keeps hold buffers off the nets behind
the input buffers, and the routed top ends with a scripted hold repair
(`flow/tdr_top_1g2/hold_eco.tcl`) after the controller's clock has been
balanced to the tiles' on the routed wires (`flow/tdr_top_1g2/clock_balance.tcl`).
That routed ECO and its hold repair read the global-buffer ports' setup budgets
from `constraints/tdr_top_1g2.route_eco.sdc`, lengthened by what flat timing was
measured to read less than the top alone, and the hold repair keeps 10 ps; the
top's recovery reads `constraints/tdr_top_1g2.recovery.sdc`, which allows for
the extraction difference on the wires to the tiles' pins. Sign-off and flat
timing read the functional constraints unchanged. The tile needed no change
beyond its constraints; its recovery reads the group ports against what the
routed top leaves them (`constraints/tdr_tile_1g2.recovery.sdc`).

## Using it

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, a check that the top's generated bump
list matches its outline, `signoff run --only lock,design,bench,coverage,mutants`
at both levels and on the 1.2 GHz grade's top, the proof that the grade's drain
buffer equals the 1.0 GHz grade's (`make drain-equivalence`, and
`make drain-equivalence-broken`, which must find a counterexample), the tile's
flow through placement with its placement and floorplan checks, equivalence of
the placed tile with the RTL, early sign-off of the placed tile, the tile's
routed views, the top's placement with its floorplan check, and early sign-off
of the top's netlist, and ends with a `N passed, N failed` line.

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
(`make eco-clock-report`) and the hand-off of the recovered design. Every step
runs even when one before it failed, and the target fails at the end.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars to every run.

`GRADE=1g2` on any of these targets selects the 1.2 GHz grade: its constraints
(`constraints/tdr_*_1g2.*.sdc`), its sign-off configurations
(`signoff/tdr_*_1g2*.toml`), its top's flow settings and hooks
(`flow/tdr_top_1g2/`), its RTL variant of the drain buffer (`rtl/1g2/`) and its
build folders under `build/1g2`. `make signoff GRADE=1g2` also runs the drain
buffer's proof. `make path-classes` reports the worst slack by class of path on
a saved stage of each level, `make top-link-delays` measures the links between
stops on the routed top, and `make cell-origins` counts each level's cells by
the step that made them.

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
OpenROAD, OpenROAD-flow-scripts with its asap7 platform, Verilator, KLayout and
Python 3 are also needed, and the mutant proof and the drain buffer's proof
need SymbiYosys, Yosys and Yices. `tools/` holds everything that names the team's tools, with their
versions and which tool runs each step.

## RTL freeze

The RTL is frozen as of this README: both levels pass their benches with every
line and branch covered, 30 of 30 and 20 of 20 mutants caught at the tile and
29 of 30 and 20 of 20 at the top, and both have reached GDS and SIGNOFF PASS on
it. A later RTL change needs a reason from a report, a review or a failing
test. The measured figures at the freeze were a tile of 3,139.8 um2 of
synthesized cells at 60% utilization and the top's own 9,044 synthesized cells.
The outline was reshaped afterwards, with the RTL unchanged, to a tile of
59.238 x 105.30 um and a die of 422.39 x 234.36 um (98,991 um2).

## Open items

`tb/pending` is empty: no target of either grade is open.

These remain open or unchecked:

- One mutant survives at the top of both grades: `underflow_carried` held at 0
  in one inject adder. It can't be seen at the ports, since a rounding carry
  into the exponent never underflows. Sign-off counts the mutant as a survivor
  (29 of 30, above the bar of 26). `make mutant-proof`, outside CI, proves the
  adder equal to its mutated copy by k-induction at depth 6
  (`runs/mutant_proof.rst`); it passed in both clean-checkout runs.
- The 1.0 GHz grade's enable fan-out of `gb_drain_ready` has a window of about
  20 ps at SS between its 650 ps setup budget and its 0 ps hold budget
  (`runs/outline_closure.rst`); in its release run it is the top's worst hold
  path at SS, with 22.4 ps. The 1.2 GHz grade loads those registers through
  clock gates instead.
- The 1.2 GHz grade's top closes its global-buffer ports at sign-off with
  +6.4 ps of setup and +0.3 ps of hold at FF (`gb_desc_data[4]`; +0.4 ps
  recovered). Flat timing of both levels passes because the routed ECO reads
  those ports' setup budgets longer by what flat timing was measured to read
  less than the top on run 22 of the grade (inputs 3.9 ps, outputs 11.5 to
  34.0 ps, `constraints/tdr_top_1g2.route_eco.sdc`). Those shortfalls come from
  where flat timing's reference register sits in the clock tree; a change of the
  tree or of the tile needs them measured again (`runs/grade_1g2.rst`, Ports
  read flat and alone).
- The grade top's recovery reads setup at the tiles' pins with 30 ps more
  uncertainty, because the flow's extraction read the reset wires across the
  top 28.5 ps faster than sign-off's; the extraction difference itself was not
  removed, only allowed for.
- Sign-off's DRC deck ran on a random sample of windows (about a fifth of the
  top's, half of the tile's); DRC of the whole die was not run.
- The top's timing views leave out the register port's crossing bounds
  (`set_max_delay` with `-to`), which the timing model cannot hold, so those
  arcs may be tighter than the block needs.
- Flat timing runs in the layout tool with its joint-input delay off, to match
  sign-off's timer (see `runs/flat_timing.rst`). With the term on, the tool
  read one stop's return adder 98 ps slower than the eleven others, which hold
  the same netlist.
- GDS files carry the time they were streamed, so a rebuilt level needs its
  sign-off run again before the top's levels check accepts it.
- The 1.0 GHz grade's figures in `runs/signoff.csv` are from runs before its
  release; its release runs lie within the check's 2% of them (top cell area
  1.8% below).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review (`design_review.rst`), the integration notes (`integration.rst`), pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/1g2/` holds the 1.2 GHz grade's variant of a module |
| `tb/` | the testbenches of both levels and the open-items list `tb/pending` |
| `model/` | the bit-exact reference model, its case generator, and the Murphi models |
| `formal/` | the proof of the top's surviving adder mutant and the drain buffer's proof of equivalence |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, grid, scan and clock scripts of each level; `flow/tdr_top_1g2/` the 1.2 GHz grade's top settings and repair hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both grades, the locked limits and the top's generated bump list |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | the make includes and scripts of the team's tools |
