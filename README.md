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

The picture is the final database of run F5 (runs/README.rst), without
filler and decap: the SRAMs in grey, cells by threshold voltage (LVT blue,
RVT green, SLVT red), the notch in the northeast, pins in magenta.

**Status: not signed off on a clean run yet.** The RTL is frozen (see
below). Run F5, one `make signoff` from a clean clone of commit `62f7d3f`
with an empty build folder, took the design on the frozen outline through
every stage, the timing ECO included, to GDS and the hand-off views in
3 h 37 min, and ran every check in both modes at SS, TT and FF. Its
sign-off run failed only on the committed views, which were F4's and
differ from F5's because the flow changed (`rebuilt`). Every other check of
the sign-off run passed (`SIGNOFF FAIL calvia_ppu (not signed off): 28
passed; failed: rebuilt`). Of the project's own checks, the
clock-tree check failed at TT on two pins (62.1 ps against 60 ps, listed
in signoff/pending with its cause), and every other one passed. The next
commit carries F5's Liberty views. `make signoff` of commit `2e3e3fa` in the
same clone, where no stage input had changed and every stage was up to
date, ended `SIGNOFF PASS calvia_ppu: 29 passed`, with the clock-tree check
again the only project check to fail. No clean `make signoff` of a commit
with F5's views has run yet.

## RTL freeze

The RTL is frozen at the content of `rtl/` as of commit `6ac5bd8`, which every
run since the first synthesis has used. No run called for an RTL change. At
freeze the design held 9,427.9 um2 of cells, 146.4 um2 of taps and
9,831.4 um2 of SRAM (F1 after global routing, scripts/utilization.tcl), so
54% utilization of the L gives a side of S = 218.90 um and a bounding box of
47,915 um2. The floorplan uses S = 220.32 um, the next side on the 2.16 um
grid (bounding box 48,541 um2), from run F2 on.

## Targets and measured results

Figures come from run F5 on the frozen RTL (runs/2026-12-25-closure.rst),
`make signoff` of commit `62f7d3f`. They are the sign-off run's
(build/signoff/calvia_ppu, recorded in runs/signoff.csv) or, where named,
the project's own checks on the final database with its extracted SPEF.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 ps | +5.9 ps | signoff slack |
| hold at FF, 10 ps uncertainty | >= 0 ps | +5.1 ps | signoff slack |
| sibling-cost loop slack at SS | >= 0 ps | +8.3 ps (cost register to `dec_beat[21]`) | scripts/loop_path.tcl |
| CTU throughput | <= 2,048 cycles | 2,048 cycles (`FIGURE ctu_cycles`) | bench `+test=workload` |
| cost at the pins to the issue it shapes | <= 4 cycles | 2 cycles (`FIGURE cost_latency`) | bench `+test=cost_loop` |
| back-to-back costs that each change the next issue | at most 3, as the specification derives | 3 in a row (CTU 3), 2 with four issues outstanding (CTU 4) | bench `+test=cost_loop` |
| die area, outline fixed at RTL freeze | <= 48,541 um2 | 48,540.9 um2 (S = 220.32 um) | signoff goals |
| SLVT share of cells | <= 25% | 7.4% (5,120 of 68,747) | scripts/slvt_share.tcl |
| cells | about 50,000 (sign-off bar 150,000) | 60,735 without buffers and ties; 68,747 in all | signoff size, scripts/slvt_share.tcl |
| utilization of the L | 54% at RTL freeze | 53.1% at S = 220.32 um | scripts/utilization.tcl |
| register clock-pin slew at TT | <= 60 ps | 39.3 ps | signoff clocks |
| clock-path slew at every tree pin | <= 80 ps at SS and FF, 60 ps at TT | 70.3, 62.1 (2 pins over) and 60.9 ps | scripts/clock_tree.tcl |
| core_clk skew at the registers, SS | | 76.5 ps (insertion 350 to 426 ps; F4 88.3 ps) | scripts/clock_tree.tcl |
| port registers from the mean clock arrival, SS | <= 50 ps | 35.0 ps | signoff clocks |
| static IR drop, each SRAM at 3 mW | <= 3% per rail | 0.52% (3.7 mV); power 47.6 mW | signoff ir, power |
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
- A weight write that waits on a core reset and is cut by a cfg reset is
  dropped when cfg_clk edge 4 after the cfg reset comes before core_clk edge
  5 after the core release, and performed when cfg_clk edge 3 comes after
  core_clk edge 7, with either allowed in between (interface description,
  Weight write cut by a cfg reset), and
  `+test=reset_wait` checks both sides.
- Mutants: 26 of 30 in the all draw and 20 of 20 in control logic;
  coverage 100% of lines and branches with two reasoned exclusions
  (signoff/coverage.toml); four-state simulation of the control outputs
  after reset passes (scripts/four_state.sh).
- Scan: sixteen chains stitched by location after global placement, chains 0
  to 14 on core_clk and 15 on cfg_clk, synchronizer pairs kept in order;
  the shift simulation passes on F5's final netlist (scripts/scan_shift.py).
- Floorplan on the outline fixed at RTL freeze (S = 220.32 um), pins on
  routing tracks; the floorplan check passes on F5's placed and final
  databases and fails on F1's outline. The outline stands in the limits as
  a goal on die area, which F5 meets.
- Routing: F5's detailed route converged to no violation in 87 minutes on
  12 threads, and the ECO's route in two passes; sign-off routing, LVS and
  DRC (judged rules, 106 of 529 windows) pass.
- Timing: every net is limited to 32 loads, so the register bank's decode
  nets no longer reach the router with 87 loads. F5's routed extraction
  meets setup at SS before the ECO (+7.7 ps at global route, +5.9 ps
  routed; F4 +8.1 and -6.7 ps), and the ECO only added ten hold buffers.
  Sign-off reads +5.9 ps of setup and +5.1 ps of hold.
- Clock tree: clock gates that are a stage or more early get a buffer, and
  wide clock nets of ten or more buffers are split. F5's skew at SS is
  76.5 ps (F4 88.3 ps), register clock pins reach 39.3 ps at TT, and port
  registers lie within 35.0 ps of the mean arrival.
- Sign-off: in `make signoff` of `62f7d3f` from a clean clone, 28 checks
  pass and only `rebuilt` fails, because the committed Liberty views were
  F4's. The kit has no antenna rules. F5's Liberty views are now committed.
- Hand-off views: LEF abstract with the notch free, Liberty at SS, TT and FF
  each from a session of its own (F5's, committed under views/), netlist,
  SPEF and SDC. The integration notes describe them.

## Open

- No clean `make signoff` of a commit that carries F5's views has run.
  F5's verdict was SIGNOFF FAIL on `rebuilt` alone, and `make signoff` of
  `2e3e3fa` on F5's build gave SIGNOFF PASS. The flow repeats exactly at
  its fixed thread counts (F5's placed and global-route databases are
  byte-identical to scratch runs Q1 and Q4), so a clean run of the next
  commit is expected to rebuild the committed views.
- The clock-tree check fails at TT on two inputs of level-3 buffer copies
  (62.1 and 61.7 ps against 60 ps; signoff/pending). Their level-2 net has
  ten loads over 27 x 40 um and is not split, because the tree script picks
  the nets to split before it adds the level-3 copies.
- In F5 the cost register of the sibling-cost loop is clocked 69 ps after
  the decision register (32 ps in F4). The loop still meets timing
  (+8.3 ps).
- The DRC deck runs on its sample of 106 of 529 windows, not on the whole
  die. `signoff run --release` has not been run.
- The four mutants that change no output survive (tb/README.rst).
- CI took 1,540 s (25.7 minutes) on its last landing, above the aim of 20.
  `make ci` now runs the source checks, the function run and the flow side
  by side, and the checks after global placement together. `.ci/run` of
  commit `f1a4d87` from a clean clone with an empty HOME took 1,378 s
  (23.0 minutes) here, with another OpenROAD run beside it. Global
  placement was most of it (12.8 minutes, 7.5 of them in one timing-driven
  repair on one core). With the fanout limit, global placement took
  7.4 minutes in F5 against 11.5 in F4; CI of this commit has not been
  timed.
- The block has one flat level, so no flat timing across a hierarchy is
  needed.
