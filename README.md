# Calvia-PPU

Calvia-PPU is the VVC multi-type-tree split predictor of an encoder core. For
each 128x128 luma CTU it computes 8x8 block features, aggregates them into
statistics for the 85 quadtree nodes from 16x16 to 128x128, runs a small INT8
network per node to choose which binary and ternary splits the RDO engine
evaluates, and then walks the tree with the RDO engine, pruning siblings as
soon as their running cost reaches the parent's cost. It is one flat ASAP7
hard macro, `calvia_ppu`, on an L-shaped outline, with seven 256x128 SRAMs,
at 1.0 GHz.

![layout after global routing](runs/global_route.png)

The picture is run F1 after global routing (runs/README.rst): the SRAMs in
grey, cells by threshold voltage (LVT blue, RVT green, SLVT red), the notch
in the northeast, pins in magenta.

**Status: not signed off.** The RTL is frozen (see below). Run F1 has taken
the design through scan stitching, the clock tree and global routing;
detailed routing, the final database, GDS, the hand-off views and the
whole `make signoff` come next. The open items are listed below and in
signoff/pending.

## RTL freeze

The RTL is frozen at the content of `rtl/` as of commit `6ac5bd8`, which every
run since the first synthesis has used. No run of this pass called for an
RTL change: setup closes at SS through global routing, and the walker path
that missed by 5.1 ps in a first global route was mended by repair. At
freeze the design holds 67,981 cells of 9,427.9 um2, 146.4 um2 of taps and
9,831.4 um2 of SRAM (F1 after global routing, scripts/utilization.tcl), so
54% utilization of the L gives a side of S = 218.90 um and a bounding box of
47,915 um2. F1 itself uses S = 224.64 um (51.3% of the L).

## Targets and measured results

Figures come from the run named in the last column, on the frozen RTL.
F1 figures at global routing use global-route parasitics, so they are
estimates until the routed design is extracted.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 ps | +0.6 ps (global route, propagated clocks) | F1 |
| hold at FF, 10 ps uncertainty | >= 0 ps | +5.0 ps (global route) | F1 |
| CTU throughput | <= 2,048 cycles | 2,048 cycles (`FIGURE ctu_cycles`) | bench `+test=workload` |
| cost at the pins to the issue it shapes | <= 4 cycles | 2 cycles (`FIGURE cost_latency`) | bench `+test=cost_loop` |
| SLVT share of cells | <= 25% | 7.5% (5,088 of 67,981) | F1 global route, scripts/slvt_share.tcl |
| cells | about 50,000 (sign-off bar 150,000) | 67,981 after global routing | F1 |
| utilization of the L at RTL freeze | 54% | 51.3% at S = 224.64 um; 54% gives S = 218.90 um | F1 global route |
| clock-path slew | <= 80 ps at SS and FF (SDC), 60 ps at TT | 117.6 ps at SS, 111.5 ps at TT (82 and 95 pins over) | F1 global route, scripts/clock_tree.tcl |
| core_clk skew at the registers, SS | | 104.4 ps (insertion 361 to 466 ps) | F1 global route |
| coverage, lines and branches | >= 90% | 100% and 100% | signoff --only coverage |
| static IR drop, each SRAM at 3 mW | <= 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Build and test

The project needs the installed tools `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform,
Yosys, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, holds the generated test cases to their
generator, lints the RTL, runs the four-state simulation and
`signoff run --only lock,design,bench,mutants,coverage`, synthesizes and
places the design through global placement, checks the constraints in both
modes and the floorplan targets, and runs `signoff run --early` on the
placed database.

The sign-off command, from a clean checkout:

    make signoff

It runs every stage to the final database and GDS, builds the hand-off
views, runs the project's own checks on the final layout (scan shift
simulation, four-state simulation, sibling-cost loop path, SLVT share,
utilization over the L, clock-tree skew, insertion delay and slew in both
modes at SS, TT and FF, and the floorplan check), and then
`signoff run signoff/calvia_ppu.toml --record`, which writes
runs/signoff.csv. Every check runs even when an earlier one fails. The
block is one flat level, so no flat timing across a hierarchy is needed.

Other targets:

| target | does |
| --- | --- |
| `make synth` | ORFS synthesis to build/calvia_ppu/synth.v |
| `make floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place`, `cts`, `global-route`, `route`, `final`, `gds` | the project's own OpenROAD stages, each saving a database |
| `make views` | LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC under build/calvia_ppu/views |
| `make clock-tree`, `utilization`, `loop-path`, `slvt-share`, `scan-shift`, `four-state` | the project's own checks (databases chosen by `CLOCK_DATABASE`, `UTILIZATION_DATABASE`, `CHECK_DATABASE`) |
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

- Specification, interface description, integration notes (started) and
  review table (R1 to R13 and the three later findings S1 to S3).
- Reference model, bit-exact, with self-checks; generated cases.
- Full-size RTL at `LANES = 8`, which the 2,048-cycle CTU time requires;
  frozen.
- Testbench: twelve runs pass on the RTL, with both required figures,
  including `+test=reset_wait` for review finding S3 (cfg resets at 55
  timings against a weight write that waits on a long core reset).
- Mutants: 26 of 30 in the all draw and 20 of 20 in control logic;
  coverage 100% of lines and branches with two reasoned exclusions
  (signoff/coverage.toml); four-state simulation of the control outputs
  after reset passes (scripts/four_state.sh).
- Scan: sixteen chains stitched by location after global placement, chains 0
  to 14 on core_clk and 15 on cfg_clk, synchronizer pairs kept in order;
  the shift simulation passes on the stitched, placed and clock-tree
  netlists (scripts/scan_shift.py).
- Crossings: the register handshake and reset entries pass
  `signoff --only crossings` on the clock-tree netlist.
- Floorplan: pins on routing tracks; the floorplan check passes on the
  globally routed design.
- `make ci` passed from a clean clone of commit `2f68da8` with an empty HOME
  in 34 minutes; later commits add the coverage check and the four-state
  simulation to it, and CI has not run on them yet.

## Open

- F1 is in detailed routing. The final database, GDS, hand-off views,
  extraction and a whole `make signoff` have not run; every sign-off check
  after placement stays open in signoff/pending.
- Clock-path slew misses its limits after global routing (117.6 ps at SS,
  111.5 ps at TT on a register clock pin; 82 pins over 80 ps at SS), mostly
  at leaf buffer inputs whose driver spreads over more than 75 um, so review
  finding R6 is not met yet. Register skew at SS is 104 ps, from the gated
  branches' deeper latency.
- The first detailed-route pass of F1 left 19,156 violations, nearly all on
  M2 (end-of-line keep-out, spacing, shorts), where global placement packed
  cells at its 0.60 target density into clusters with empty space between
  (runs/global_route.png).
- The four mutants that change no output survive (tb/README.rst).
- The documents do not say whether a weight write that the core's
  synchronizer has seen during a core reset must be performed after a cfg
  reset that follows; `+test=reset_wait` accepts either outcome there.
- In the cost_loop run at most three back-to-back costs in a row change the
  very next issue, because issues run ahead of costs (tb/README.rst).
- CI takes 34 minutes, above the aim of 20: synthesis and global placement
  take most of it.
