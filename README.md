# Calvia-PPU

Calvia-PPU is the VVC multi-type-tree split predictor of an encoder core. For
each 128x128 luma CTU it computes 8x8 block features, aggregates them into
statistics for the 85 quadtree nodes from 16x16 to 128x128, runs a small INT8
network per node to choose which binary and ternary splits the RDO engine
evaluates, and then walks the tree with the RDO engine, pruning siblings as
soon as their running cost reaches the parent's cost. It is one flat ASAP7
hard macro, `calvia_ppu`, on an L-shaped outline, with seven 256x128 SRAMs,
at 1.0 GHz.

![final layout](runs/final.png)

The picture is the final database of run F4 (runs/README.rst), without
filler and decap: the SRAMs in grey, cells by threshold voltage (LVT blue,
RVT green, SLVT red), the notch in the northeast, pins in magenta.

**Status: SIGNOFF PASS, from a `make signoff` that reused the build of a
clean one.** The RTL is frozen (see below). Run F4, one
`make signoff` from a clean clone of commit `d3c1eaf`, took the design on
the frozen outline through every stage, the timing ECO on the routed
layout included, to GDS and the hand-off views, and ran every check in both
modes at SS, TT and FF. Every project check passed. Its sign-off run failed
only on pending rows for the misses that F4 closed and on the committed
views, which were F2's. Commit `328b836` commits F4's views and removes the
rows, and changes no stage input. `make signoff` of that commit in the same
clone found every stage up to date, ran the project checks and the sign-off
run again, and ended SIGNOFF PASS with every project check passing. Nothing is
pending.

## RTL freeze

The RTL is frozen at the content of `rtl/` as of commit `6ac5bd8`, which every
run since the first synthesis has used. No run called for an RTL change. At
freeze the design held 9,427.9 um2 of cells, 146.4 um2 of taps and
9,831.4 um2 of SRAM (F1 after global routing, scripts/utilization.tcl), so
54% utilization of the L gives a side of S = 218.90 um and a bounding box of
47,915 um2. The floorplan uses S = 220.32 um, the next side on the 2.16 um
grid (bounding box 48,541 um2), from run F2 on.

## Targets and measured results

Figures come from run F4 on the frozen RTL (runs/2026-12-25-timing-eco.rst).
They are the sign-off run's (build/signoff/calvia_ppu, recorded in
runs/signoff.csv) or, where named, the project's own checks on the final
database with its extracted SPEF.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 ps | +6.2 ps | signoff slack |
| hold at FF, 10 ps uncertainty | >= 0 ps | +4.0 ps | signoff slack |
| sibling-cost loop slack at SS | >= 0 ps | +7.9 ps | scripts/loop_path.tcl |
| CTU throughput | <= 2,048 cycles | 2,048 cycles (`FIGURE ctu_cycles`) | bench `+test=workload` |
| cost at the pins to the issue it shapes | <= 4 cycles | 2 cycles (`FIGURE cost_latency`) | bench `+test=cost_loop` |
| SLVT share of cells | <= 25% | 7.3% (5,022 of 69,005) | scripts/slvt_share.tcl |
| cells | about 50,000 (sign-off bar 150,000) | 60,735 without buffers and ties; 69,005 in all | signoff size, scripts/slvt_share.tcl |
| utilization of the L | 54% at RTL freeze | 53.5% at S = 220.32 um | scripts/utilization.tcl |
| register clock-pin slew at TT | <= 60 ps | 56.1 ps | signoff clocks |
| clock-path slew at every tree pin | <= 80 ps at SS and FF, 60 ps at TT | 61.7, 56.1 and 55.5 ps | scripts/clock_tree.tcl |
| core_clk skew at the registers, SS | | 88.3 ps (insertion 323 to 411 ps) | scripts/clock_tree.tcl |
| port registers from the mean clock arrival, SS | <= 50 ps | 44.1 ps | signoff clocks |
| static IR drop, each SRAM at 3 mW | <= 3% per rail | 0.47% (3.3 mV); power 47.5 mW | signoff ir, power |
| coverage, lines and branches | >= 90% | 100% and 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | signoff mutants |
| scan shift through all 16 chains | no broken or inverted bit | pass, 8,508 flops | scripts/scan_shift.py |
| router violations, DRC, LVS | clean | 0; no judged marker in 106 of 529 windows; no short or open | signoff routing, drc, lvs |

## Build and test

The project needs the installed tools `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform,
Yosys, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, holds the generated test cases to their
generator, lints the RTL, runs the four-state simulation and
`signoff run --only lock,design,bench,mutants,coverage`, and beside it
synthesizes and places the design through global placement, checks the
constraints in both modes and the floorplan targets, and runs
`signoff run --early` on the placed database.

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
| `make floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | the project's own OpenROAD stages, each saving a database; `eco` repairs timing on the routed database |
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

- Specification, interface description, integration notes and review table
  (R1 to R13 and the three later findings S1 to S3).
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
  the shift simulation passes on F4's final netlist (scripts/scan_shift.py).
- Floorplan on the outline fixed at RTL freeze (S = 220.32 um), pins on
  routing tracks; the floorplan check passes on F4's placed and final
  databases and fails on F1's outline.
- Routing: F4's detailed route converged to no violation in 88.5 minutes on
  12 threads, and the ECO's route in four passes; sign-off routing, LVS and
  DRC (judged rules, 106 of 529 windows) pass.
- Timing: the ECO stage repairs hold below 5 ps on the routed extraction
  and setup below zero, with the root clock nets' spacing rule taken off
  before its route. F4 signs off at +6.2 ps of setup and +4.0 ps of hold.
- Clock tree: every clock-tree pin within 80 ps at SS and FF and within
  60 ps at TT on F4's extracted layout (review finding R6), port registers
  within 44.1 ps of the mean arrival.
- Sign-off: every check of `make signoff` of `328b836` on F4's databases
  passes, apart from those that do not apply (frozen, antenna, levels,
  faults, record). The kit has no antenna rules.
- Hand-off views: LEF abstract with the notch free, Liberty at SS, TT and FF
  each from a session of its own (F4's, committed under views/), netlist,
  SPEF and SDC; doc/integration.rst describes them.

## Open

- F4's databases come from `make signoff` of `d3c1eaf` from a clean clone.
  The passing `make signoff` of `328b836` reused them, since no stage input
  changed. No clean `make signoff` of a later commit has run.
- Setup lost 14.8 ps from global routing to the routed extraction in F4
  (2.5 ps in F2), on the register-read path into
  `u_regbank.rdata_hold[29]` (+15.4 ps at global routing, -6.7 ps routed),
  which the ECO met by resizing. Most of the loss is in the wires of two
  buffered address-decode nets of 87 and 77 loads (72 and 63 ps at SS).
  Splitting them further was not tried.
- The DRC deck runs on its sample of 106 of 529 windows, not on the whole
  die.
- The four mutants that change no output survive (tb/README.rst).
- The documents do not say whether a weight write that the core's
  synchronizer has seen during a core reset must be performed after a cfg
  reset that follows; `+test=reset_wait` accepts either outcome there.
- In the cost_loop run at most three back-to-back costs in a row change the
  very next issue, because issues run ahead of costs (tb/README.rst).
- CI took 1,471 s (24.5 minutes) on its last landing, above the aim of 20.
  The function run and the flow run now go side by side. `.ci/run` of
  commit `13545e2` from a clean clone with an empty HOME, on this machine,
  took 1,345 s (22.4 minutes). The function run took about 5 minutes, so
  the flow is now the long pole, and global placement (11.5 minutes) is
  most of it.
- The block has one flat level, so no flat timing across a hierarchy is
  needed.
