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

The picture is the final database of run F1 (runs/README.rst), without
filler and decap: the SRAMs in grey, cells by threshold voltage (LVT blue,
RVT green, SLVT red), the notch in the northeast, pins in magenta.

**Status: not signed off.** The RTL is frozen (see below). Run F1 took the
design through every stage to GDS and the hand-off views, and `make
signoff` ran every check in both modes at SS, TT and FF: SIGNOFF FAIL. F1 was
routed with only the router's first two passes to reach sign-off within
the session, so routing, LVS and DRC are open; setup misses by 0.1 ps on
one endpoint, hold by 3.9 ps at FF, and the clock tree misses its slew
limits. The open items are listed below and in signoff/pending.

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

Figures come from run F1 on the frozen RTL, with the flow of commit
`6866f51` and `DETAIL_ROUTE_END_ITERATION=1`: the sign-off run of `make
signoff` (build/signoff/calvia_ppu, recorded in runs/signoff.csv) or, where
named, the project's own checks on the final database with its extracted
SPEF. Later commits change the sign-off configuration, the pending rows,
the floorplan check and documents.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 ps | -0.1 ps, one endpoint of 17,887 | signoff slack |
| hold at FF, 10 ps uncertainty | >= 0 ps | -3.9 ps, six endpoints (8.5 ps in all) | signoff slack |
| sibling-cost loop slack at SS | >= 0 ps | +16.3 ps | scripts/loop_path.tcl |
| CTU throughput | <= 2,048 cycles | 2,048 cycles (`FIGURE ctu_cycles`) | bench `+test=workload` |
| cost at the pins to the issue it shapes | <= 4 cycles | 2 cycles (`FIGURE cost_latency`) | bench `+test=cost_loop` |
| SLVT share of cells | <= 25% | 7.5% (5,088 of 67,981) | scripts/slvt_share.tcl |
| cells | about 50,000 (sign-off bar 150,000) | 67,981 | signoff size (pass) |
| utilization of the L | 54% at RTL freeze | 51.3% at S = 224.64 um; 54% gives S = 218.90 um | scripts/utilization.tcl |
| register clock-pin slew at TT | <= 60 ps | 97.7 ps, 9 pins over | signoff clocks |
| clock-path slew at every tree pin | <= 80 ps at SS and FF, 60 ps at TT | 103.5 ps at SS (22, 51 and 8 pins over at SS, TT, FF) | scripts/clock_tree.tcl |
| core_clk skew at the registers, SS | | 100.5 ps (insertion 325 to 426 ps) | scripts/clock_tree.tcl |
| static IR drop, each SRAM at 3 mW | <= 3% per rail | 0.53% (3.7 mV); power 47.2 mW, of which 40.8 mW SRAM | signoff ir, power |
| coverage, lines and branches | >= 90% | 100% and 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | signoff mutants |
| scan shift through all 16 chains | no broken or inverted bit | pass, 8,508 flops | scripts/scan_shift.py |
| router violations, DRC, LVS | clean | 2,087 (signoff routing; the router reported 2,426); 23 deck markers in 106 of 529 windows; 94 shorts | signoff routing, drc, lvs |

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
  final database.
- Sign-off checks that pass on F1: lock, design, bench, coverage, mutants,
  goals, gatesim, size, equiv, rtl, structure, crossings, placement,
  macros, grid, antenna, power, IR drop, parasitics, corners, constrained,
  exceptions and, after the scan ports got their functional-mode entry, sdc and
  rebuilt (`signoff run --only sdc,rebuilt`).
- Hand-off views: LEF abstract with the notch free, Liberty at SS, TT and FF
  each from a session of its own (committed under views/), netlist, SPEF and
  SDC; doc/integration.rst describes them.
- `make ci` passed from a clean clone of commit `2f68da8` with an empty HOME
  in 34 minutes; later commits add the coverage check and the four-state
  simulation to it, and CI has not run on them yet.

## Open

- F1's whole sign-off run ended SIGNOFF FAIL. Besides the open rows below,
  sdc failed because the scan ports had no port budget in the functional
  mode (added to the configuration, and `--only sdc` then passed), and the
  pending rows of fifteen checks that now pass were still listed.
- Detailed routing: F1 was routed with `DETAIL_ROUTE_END_ITERATION=1`, which
  left 2,426 router violations, 94 shorts in LVS and DRC markers. An
  unlimited route of the same global route reached 16 violations in its
  fourth pass and then hit the stage's old two-hour time-out; the stage
  now has six hours. Global placement packs cells into clusters at its 0.60
  target density; a scratch run at 0.52 spread them evenly and closed
  better at every stage up to global routing (runs/2026-12-25-first-full-pass.rst).
- Timing: setup -0.1 ps on one endpoint and hold -3.9 ps at FF on six, to be
  mended by ECO on the routed database.
- Clock tree: leaf-buffer inputs and a few register clock pins miss the
  slew limits (review finding R6 not met), and register skew at SS is about
  100 ps, from the gated branches' deeper latency.
- The floorplan still uses S = 224.64 um; the outline at freeze is
  S = 218.90 um (220.32 um on the grid).
- The four mutants that change no output survive (tb/README.rst).
- The documents do not say whether a weight write that the core's
  synchronizer has seen during a core reset must be performed after a cfg
  reset that follows; `+test=reset_wait` accepts either outcome there.
- In the cost_loop run at most three back-to-back costs in a row change the
  very next issue, because issues run ahead of costs (tb/README.rst).
- CI takes 34 minutes, above the aim of 20, and has not run on the commits
  that add coverage and the four-state simulation to it.
- The block has one flat level, so no flat timing across a hierarchy is
  needed.
