# Calvia-PPU

Calvia-PPU is the VVC multi-type-tree split predictor of an encoder core. For
each 128x128 luma CTU it computes 8x8 block features, aggregates them into
statistics for the 85 quadtree nodes from 16x16 to 128x128, runs a small INT8
network per node to choose which binary and ternary splits the RDO engine
evaluates, and then walks the tree with the RDO engine, pruning siblings as
soon as their running cost reaches the parent's cost. It is one flat ASAP7
hard macro, `calvia_ppu`, on an L-shaped outline, with seven 256x128 SRAMs,
at 1.0 GHz.

![placed layout](runs/place.png)

The picture is the placement of run P2 (runs/README.rst): the SRAMs in grey,
the notch in the northeast, pins in magenta.

**Status: not signed off.** The design has been synthesized and placed. Clock
tree, routing, GDS and `signoff run` of the whole design have not been run
yet. The open items are listed below and in signoff/pending.

## Targets and measured results

Figures come from the run named in the last column, on the RTL of commit
`4c494c3`. Placement figures are before clock tree synthesis, with ideal
clocks and estimated wire parasitics, so they are estimates.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 ps | +19.8 ps (placed, ideal clock) | P2 |
| sibling-cost loop slack at SS | >= 0 ps | +20.6 ps (placed, ideal clock) | P2, scripts/loop_path.tcl |
| hold at FF, 10 ps uncertainty | >= 0 ps | -0.1 ps (placed, ideal clock, before hold repair after the tree) | P2 |
| CTU throughput | <= 2,048 cycles | 2,048 cycles (`FIGURE ctu_cycles`) | bench `+test=workload` |
| cost at the pins to the issue it shapes | <= 4 cycles | 2 cycles (`FIGURE cost_latency`) | bench `+test=cost_loop` |
| SLVT share of cells | <= 25% | 7.4% (4,803 of 65,313) | P2, scripts/slvt_share.tcl |
| density within 25 um of the inner corner (review R7) | | 41.1% | P2, scripts/corner_density.tcl |
| cells | about 50,000 (sign-off bar 150,000) | 67,953 after synthesis | S1 |
| utilization of the L at RTL freeze | 54% | not frozen yet; P2 has 50.4% on a side of 224.64 um, and its placed area gives 217.1 um at 54% | P2 |
| static IR drop, each SRAM at 3 mW | <= 3% per rail | not run | |
| clock-path slew | <= 80 ps (SDC), 60 ps at TT | not run (no clock tree yet) | |
| DRC, LVS, antennas | clean | not run | |

## Build and test

The project needs the installed tools `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform,
Yosys, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, holds the generated test cases to their
generator, lints the RTL, runs `signoff run --only lock,design,bench,mutants`,
synthesizes and places the design through global placement, checks the
constraints in both modes and the floorplan targets, and runs
`signoff run --early` on the placed database.

Other targets:

| target | does |
| --- | --- |
| `make synth` | ORFS synthesis to build/calvia_ppu/synth.v |
| `make floorplan`, `pdn`, `scan`, `place` | the project's own OpenROAD stages, each saving a database |
| `make loop-path`, `slvt-share`, `picture` | the loop path report, the SLVT count and the layout picture |
| `bash scripts/run_bench.sh` | the twelve testbench runs in Verilator |

`build/` may be a link to a cache folder; every result rebuilds from the
committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification (plan.rst), interface, design review |
| model/ | Python reference model and its self-checks |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the project's own simulation models of two kit cells |
| tests/ | case generator and generated cases |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table, run records, layout picture |

## Closed

- Specification, interface description and review table (R1 to R13 and the
  three later findings S1 to S3).
- Reference model, bit-exact, with self-checks; generated cases.
- Full-size RTL at `LANES = 8`, which the 2,048-cycle CTU time requires.
- Testbench: twelve runs pass on the RTL (`signoff run --only
  lock,design,bench`), with both required figures.
- Mutants: 26 of 30 in the all draw and 20 of 20 in control logic.
- Synthesis and placement at 1.0 GHz with scan flops, clock gates, 5% OCV
  and uncertainty: setup within the period at SS before the tree.
- `make ci` passed from a clean clone of commit `2f68da8` (later commits change only documents and signoff/pending) with an empty
  HOME, in 34 minutes with four sign-off threads; `signoff run --early` on
  the placed database passes sdc, constrained, exceptions and taps in both
  modes.

## Open

- Clock tree, routing, extraction, GDS, hand-off views and a whole
  `make signoff`; scan stitching and the scan shift simulation; the
  four-state simulation; clock-slew, skew and IR-drop scripts.
- RTL freeze and the outline at freeze.
- The sibling-cost loop meets timing by 20.6 ps before the tree (P2) after
  missing by 1.8 ps in P1; the tree and the routed wires will take some of
  that back.
- Four mutants survive that change no output (listed in tb/README.rst).
- A directed bench case for a cfg reset while a weight write waits on a long
  core reset (review finding S3) is not written yet; the reset runs assert
  both resets in every cycle of a weight write.
- In the cost_loop run at most three back-to-back costs in a row change the
  very next issue, because issues run ahead of costs (tb/README.rst explains
  why no legal stimulus gives a longer window).
- CI takes 34 minutes, above the aim of 20: synthesis and global
  placement take most of it.
- The block has one flat level, so no flat timing across a hierarchy is
  needed.
