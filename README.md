# Dazhou-TDR

Dazhou-TDR is the operand distribution and partial-sum reduction ring of an
inference accelerator, built in ASAP7 for 1.0 GHz at the slow corner. A
controller at the west end splits each 256-bit operand flit from the global
buffer into a clockwise and a counterclockwise half, twelve hardened ring stops
(`tdr_tile`) copy the halves to their processing-element groups and add the
groups' FP32 partial sums into four accumulator banks, and a return ring sums
the banks in stop order and drains each reduced flit back to the global buffer.

![routed top, 405.5 x 245.2 um](doc/images/tdr_top_small.png)

**Status: not signed off.** The tile's whole sign-off run gives SIGNOFF PASS.
The top has reached GDS, and its whole run fails on LVS (12 shorts from a tie
cell shared by two tile outputs) and on levels; flat timing across both levels
misses setup by 74 ps inside one stop. Each miss stands in `signoff/pending`
with its figure. The RTL is frozen (see RTL freeze below).

## Targets

Figures name the run that made them: *tile sign-off* and *top sign-off* are the
whole `signoff run` of each level recorded in `runs/tile_signoff.rst` and
`runs/top_signoff.rst`; *bench* is the testbench run named; *checks* are the
project's own scripts (`make vt-mix floorplan-figures reset-check flat-timing`)
on the routed databases. All were made on the RTL of commit `7f38075`, which
has not changed since, with the flow scripts of commit `b7e5fd2`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C), 5% OCV, setup | 1.0 ns, 30 ps uncertainty | tile +17.0 ps, top +26.8 ps; flat -74.0 ps | tile and top sign-off; flat timing |
| hold at FF, 10 ps uncertainty | met | tile +8.8 ps, top +1.5 ps; flat -2.9 ps at SS | tile and top sign-off; flat timing |
| register clock | 4.0 ns, asynchronous | met, crossings bounded by 1.0 ns | top sign-off (slack, crossings) |
| global-buffer, group, register ports | 650, 400, 2000 ps | sdc check passes | top sign-off (sdc) |
| operand hop | at most 3 cycles | 2 | tile bench `forward` |
| return hop, add included | at most 7 cycles | 5 | tile bench `forward` |
| sustained operand injection | at least 1900 ring flits per 1000 cycles | 2000 | top bench `workload` |
| drain burst | at least 950 flits per 1000 cycles | 1000 | top bench `drain` |
| Vt mix, tile | SLVT at most 35%, RVT at least 30% | 6.3% SLVT, 78.8% RVT | checks, tile `6_final` |
| Vt mix, top's own cells | SLVT at most 35%, RVT at least 30% | 5.0% SLVT, 91.7% RVT | checks, top `6_final` |
| standard-cell leakage at TT | recorded | tile 0.0237 mW; top 0.0160 mW; all levels 0.300 mW | checks |
| tile utilization | 60% | 60.7% at the floorplan, 67.9% routed | checks |
| channels | at most 12 um | 4.914 to 5.346 um in rows, 11.880 between rows, 11.718 east | checks, top `6_final` |
| static IR drop, tile | 1% of the 3% per rail | 0.26% | tile sign-off |
| static IR drop, top | 2% of the 3% per rail | 1.00% VDD, 0.96% VSS with the tiles' power | top sign-off, partial rerun |
| DRC, LVS | no marker beyond a stock block's; clean | tile clean; top DRC clean, LVS 12 shorts | tile and top sign-off |
| tile size | about 25,000 cells (limit 50,000) | 21,264 synthesized, 25,997 placed | tile sign-off |
| top's own size | about 16,000 cells (limit 32,000) | 9,151 synthesized, 21,076 placed | top sign-off |
| block outline | about 1.8 : 1 | 405.54 x 245.16 um, 1.65 : 1, 99,422 um2 | checks |

The tile is 56.43 x 110.70 um (6,246.8 um2), with 3,139.8 um2 of synthesized
cells and 3,964.6 um2 routed. The Vt mix is met without leakage recovery, since
synthesis and repair used mostly RVT cells, so no recovery ECO was run.

## Using it

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the tile's flow through placement with its placement and
floorplan checks, equivalence of the placed tile with the RTL, early sign-off of
the placed tile, the tile's routed views, the top's placement with its floorplan
check, and early sign-off of the top's netlist, and ends with a
`N passed, N failed` line.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole
sign-off of each, and runs the project's own checks: the scan shift simulations,
the four-state reset simulation, the Vt mix and leakage, the floorplan figures
and flat timing across both levels. `make handoff` collects the GDS, netlist,
SPEF, SDC, abstract LEF and per-corner Liberty views of both levels. `make model`
runs the Murphi models (`make deps` installs rumur), `make tb-tile tb-top` runs
every testbench run in the simulator, and `make cases` regenerates the model's
test cases. The layout targets are listed in `tools/README.rst`.

## What the project needs

The machine's `signoff` command is the project's sign-off; only a SIGNOFF PASS
is signed off. The team's synthesis, layout, simulation and equivalence tools,
OpenROAD, OpenROAD-flow-scripts with its asap7 platform, Verilator, KLayout and
Python 3 are also needed. `tools/` holds everything that names the team's
tools, with their versions and which tool runs each step.

## RTL freeze

The RTL is frozen as of this README: both levels pass their benches with every
line and branch covered, 30 of 30 and 20 of 20 mutants caught at the tile and
26 of 30 and 18 of 20 at the top, and both have reached GDS on it. A later RTL
change needs a reason from a report, a review or a failing test. The measured
figures at the freeze are in the table above: tile 3,139.8 um2 of synthesized
cells in a 56.43 x 110.70 um outline at 60% utilization, the top's own
9,151 synthesized cells, and a die of 405.54 x 245.16 um (99,422 um2).

## Open items

- The top's whole sign-off run is open on LVS and levels, and flat timing
  misses setup and hold: see `signoff/pending` for each item and its figure.
  The next steps are a tie cell for each constant tile output, a faster add in
  the return stage, and a hold ECO on the routed top.
- Six mutants survive at the top (86.7% and 90% caught, above the bars), among
  them the drain place's clock-gate reset term and the eject arbiter's
  preference at one stop; no better test was written for them yet.
- The block is 1.65 times as wide as tall, against about 1.8 in the statement
  of work, because the plan's channels and controller column around the
  measured tile give that shape.
- The top's timing views leave out the register port's crossing bounds
  (`set_max_delay` with `-to`), which the timing model cannot hold, so those
  arcs may be tighter than the block needs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review (`design_review.rst`), pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbenches of both levels |
| `model/` | the bit-exact reference model, its case generator, and the Murphi models |
| `tests/cases/` | cases generated by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, grid, scan and clock scripts of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | the make includes and scripts of the team's tools |
