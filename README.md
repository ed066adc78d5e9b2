# Calvia-PPU

Calvia-PPU is the VVC multi-type-tree split predictor of an encoder core. For
each 128x128 luma CTU it computes 8x8 block features, aggregates them into
statistics for the 85 quadtree nodes from 16x16 to 128x128, runs a small INT8
network per node to choose which binary and ternary splits the RDO engine
evaluates, and then walks the tree with the RDO engine, pruning siblings as
soon as their running cost reaches the parent's cost. It is one flat ASAP7
hard macro, `calvia_ppu`, on an L-shaped outline, with seven 256x128 SRAMs.

The block comes in two speed grades on one layout: 1.0 GHz (core_clk
period 1.000 ns) and 1,050 MHz (0.952 ns), with every other target the
same. The layout is closed at 0.952 ns, and `make signoff` signs it off
under both sets of limits (`signoff/calvia_ppu.toml` and
`signoff/calvia_ppu_1050.toml`).

![final layout](runs/final.png)

The picture is the final database of candidate run F8 (runs/README.rst),
without filler and decap: the SRAMs in grey, cells by threshold voltage
(LVT blue, RVT green, SLVT red), the notch in the northeast, pins in
magenta.

**Status: release 1.0 is signed off at 1.0 GHz; release 1.1 (both grades)
is not yet signed off.** Release 1.0 is commit `7daa54a`, signed off by run
F7 (`SIGNOFF PASS calvia_ppu: 29 passed`, `--release` 30 passed).
For release 1.1 the flow closes at 952 ps. Candidate run F8 (`make signoff`
of commit `2f16897` on the global route of scratch run Q6) met setup and
hold at both grades and passed every project check, but both sign-off runs
failed `electrical` (two clock leaves of the walker drove 35 registers
against the fanout limit of 32) and `rebuilt` (its views are not yet the
committed ones, as review finding G2 expects). Commit `2c569d9` caps those
leaves at 16 registers. Candidate run F9 of that commit stopped in its
ECO's route with DRT-1231 (a scan enable pin without access point), and
commit `7afaccf` lets the ECO route again after taking up the nets on the
pins that the router names. F9, continued with `7afaccf` from its routed
database, passed that point, but its ECO route ended after 20 passes with
7 shorts, four between `cost_value` nets beside the cost pins. Its views
are not committed, and no release run of release 1.1 has been made.

## RTL freeze

The RTL is frozen at the content of `rtl/` as of commit `6ac5bd8`, which every
run since the first synthesis has used. No run called for an RTL change. At
freeze the design held 9,427.9 um2 of cells, 146.4 um2 of taps and
9,831.4 um2 of SRAM (F1 after global routing, scripts/utilization.tcl), so
54% utilization of the L gives a side of S = 218.90 um and a bounding box of
47,915 um2. The floorplan uses S = 220.32 um, the next side on the 2.16 um
grid (bounding box 48,541 um2), from run F2 on.

## Targets and measured results

Each grade's column comes from candidate run F8 (runs/2026-12-26-speed-grade.rst):
the sign-off run under that grade's configuration (build/signoff/calvia_ppu
and build/signoff/calvia_ppu_1050) or, where named, the project's own checks
on F8's final database with its extracted SPEF. F8 is not signed off (see
the status above), and its layout will be replaced by candidate F9's, which
differs from F8 only in the walker's clock leaves. The release 1.0 column
is run F7 (runs/2026-12-26-release.rst). Power and IR drop rest on the
SRAM's typical-only model and are estimates.

| target | limit | release 1.0, F7, 1.0 GHz | F8, 1.0 GHz | F8, 1,050 MHz | source |
| --- | --- | --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 ps | +1.7 ps | +60.3 ps | +12.3 ps | signoff slack |
| hold at FF, 10 ps uncertainty | >= 0 ps | +6.7 ps | +4.7 ps | +4.7 ps | signoff slack |
| sibling-cost loop slack at SS | >= 0 ps | +1.7 ps | +68.7 ps | +20.7 ps (`taken_value[11]` to `dec_beat[19]`) | scripts/loop_path.tcl |
| CTU throughput | <= 2,048 cycles | 2,048 | 2,048 | 2,048 | bench `+test=workload` |
| cost at the pins to the issue it shapes | <= 4 cycles | 2 cycles | 2 cycles | 2 cycles | bench `+test=cost_loop` |
| back-to-back costs that each change the next issue | at most 3, as the specification derives | 3 in a row (CTU 3), 2 with four outstanding (CTU 4) | the same | the same | bench `+test=cost_loop` |
| die area, outline fixed at RTL freeze | <= 48,541 um2 | 48,540.9 um2 | 48,540.9 um2 | 48,540.9 um2 | signoff goals |
| SLVT share of cells | <= 25% | 7.4% | 8.1% (5,586 of 69,101) | same layout | scripts/slvt_share.tcl |
| cells | about 50,000 (sign-off bar 150,000) | 60,735 logic, 68,706 in all | 60,735 logic, 69,101 in all | same layout | signoff size, scripts/slvt_share.tcl |
| utilization of the die L (cells, taps and SRAMs over 0.75 S^2) | 54% at RTL freeze | 53.1% | not recorded | same layout | scripts/utilization.tcl |
| register clock-pin slew at TT | <= 60 ps | 38.8 ps | 41.9 ps | 41.9 ps | signoff clocks |
| clock-path slew at every tree pin, SS / TT / FF | <= 80 / 60 / 80 ps | 66.2 / 50.7 / 45.7 ps | 48.6 / 41.9 / 39.7 ps | same layout | scripts/clock_tree.tcl |
| core_clk skew at the registers, SS | | 76.1 ps | 91.1 ps (328.6 to 419.7 ps) | same layout | scripts/clock_tree.tcl |
| port registers from the mean clock arrival, SS | <= 5% of the period | 35.9 ps (limit 50) | 26.2 ps (limit 50) | 26.2 ps (limit 47.6) | signoff clocks |
| static IR drop, each SRAM at 3 mW | <= 3% per rail | 0.52% | 0.44% (3.1 mV), power 47.7 mW | 0.46% (3.2 mV), power 48.9 mW | signoff ir, power |
| coverage, lines and branches | >= 90% | 100% and 100% | 100% and 100% | 100% and 100% | signoff coverage |
| mutants, all and control | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | signoff mutants |
| fanout at every pin | <= 32 | pass | 2 clock leaves at 35 | 2 clock leaves at 35 | signoff electrical |
| scan shift through all 16 chains | no broken or inverted bit | pass | pass, 8,508 flops | same layout | scripts/scan_shift.py |
| router violations, DRC, LVS | clean | 0; no judged marker in 106 of 529 windows; no short or open | the same | the same | signoff routing, drc, lvs |

## Build and test

The project needs the installed tools `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform,
Yosys, Verilator, Icarus Verilog, KLayout's Python module and Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, holds the generated test cases to their
generator, lints the RTL, runs the four-state simulation,
`signoff run --only lock,design,bench,mutants,coverage` under the 1.0 GHz
configuration and `--only lock,design,bench` under the 1,050 MHz one (the
bench at 0.952 ns), and beside them synthesizes and places the design
through global placement, checks the constraints in both modes and the
floorplan targets, and runs `signoff run --early` on the placed database
under both configurations.

The sign-off command, from a clean checkout:

    make signoff

It runs every stage to the final database and GDS, builds the hand-off
views, runs the project's own checks on the final layout (scan shift
simulation, four-state simulation, sibling-cost loop path, SLVT share,
utilization over the L, clock-tree skew, insertion delay and slew in both
modes at SS, TT and FF, and the floorplan check, the loop path and the
clock tree at both core periods), and beside them
`signoff run signoff/calvia_ppu.toml --record` and
`signoff run signoff/calvia_ppu_1050.toml --record`, each in its own
output folder, which write both configurations' figures to
runs/signoff.csv. Every check runs even when an earlier one fails. The
block is one flat level, so no flat timing across a hierarchy is needed.
`make release` then runs `signoff run --release` under both
configurations on the same build.

Other targets:

| target | does |
| --- | --- |
| `make synth` | ORFS synthesis to build/calvia_ppu/synth.v |
| `make floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | the project's own OpenROAD stages, each saving a database; `eco` repairs timing on the routed database |
| `make views` | GDS, and the LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, and SDC of each mode at each grade under build/calvia_ppu/views |
| `make clock-tree`, `utilization`, `loop-path`, `slvt-share`, `scan-shift`, `four-state` | the project's own checks (databases chosen by `CLOCK_DATABASE`, `UTILIZATION_DATABASE`, `CHECK_DATABASE`; `CORE_PERIOD=1000` times the 1.0 GHz grade, 952 is the default) |
| `OpenROAD: scripts/path_classes.tcl` | endpoints under a slack limit grouped by path class, and the loop path with and without derates (run through `flow/run_stage.sh` with `DATABASE` and `CORE_PERIOD`) |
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

## Release 1.0

Release 1.0 is commit `7daa54a`, the commit of run F7, at 1.0 GHz only.
F7's verdicts:

    make signoff:                SIGNOFF PASS calvia_ppu: 29 passed
    signoff run ... --release:   SIGNOFF PASS calvia_ppu: 30 passed

A checkout of `7daa54a` still rebuilds its own layout and views byte for
byte, as F7 showed from a clean clone. Its sign-off run no longer passes
in this project, because the lock now holds the 1,050 MHz limits that the
commit lacks: a lock-only run on a checkout of `7daa54a`
(`signoff run signoff/calvia_ppu.toml --only lock`) ended
`FAIL lock: 1 of 9 locked files are missing or changed:
signoff/calvia_ppu_1050.limits.toml`. No full sign-off run of that checkout
was made against the current lock.

Release 1.0's hand-off views, each built by `make views` from F7's final
database:

| view | file | committed |
| --- | --- | --- |
| layout | build/calvia_ppu/6_final.gds | no |
| abstract, notch free | views/calvia_ppu.lef | yes |
| timing models at SS, TT and FF | views/calvia_ppu_ss.lib, calvia_ppu_tt.lib, calvia_ppu_ff.lib | yes |
| netlist | build/calvia_ppu/views/calvia_ppu.v | no |
| parasitics at SS, TT and FF | build/calvia_ppu/views/calvia_ppu_ss.spef, _tt, _ff | no |
| constraints of the func and shift modes | build/calvia_ppu/views/calvia_ppu_func.sdc, calvia_ppu_shift.sdc | no |

## Release 1.1

Release 1.1 adds the 1,050 MHz grade on one layout closed at 952 ps. It is
made in two runs: a candidate run whose LEF abstract and Liberty views are
committed under views/, then a clean `make signoff` of exactly that commit
from a clean clone with an empty build folder, followed by `make release`
(`--release` under both configurations) on its build. At this commit
neither is complete: candidate F8 failed `electrical` under both
configurations, the fix is commit `2c569d9`, and candidate F9 of that
commit was still running. The views under views/ are still release 1.0's.
The integration notes (doc/integration.rst) give both grades' clock
requirements and describe the views of F8's layout. `make views` builds
the hand-off views of release 1.1, with the constraints of each mode at
each grade (`calvia_ppu_func.sdc`, `calvia_ppu_shift.sdc`,
`calvia_ppu_1050_func.sdc`, `calvia_ppu_1050_shift.sdc`).

## Closed

- Specification, interface description, integration notes and review table
  (R1 to R13, the later findings S1 to S3, and G1 to G5 for the 1,050 MHz
  grade).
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
  `+test=reset_wait` checks both sides. The window is stated in clock
  edges, so it holds at the 1,050 MHz grade's ratio of 5.25 core periods
  to a cfg_clk period, where the bench's 16 runs pass at 0.952 ns.
- Mutants: 26 of 30 in the all draw and 20 of 20 in control logic;
  coverage 100% of lines and branches with two reasoned exclusions
  (signoff/coverage.toml); four-state simulation of the control outputs
  after reset passes (scripts/four_state.sh).
- Scan: sixteen chains stitched by location after global placement, chains 0
  to 14 on core_clk and 15 on cfg_clk, synchronizer pairs kept in order;
  the shift simulation passes on F7's final netlist (scripts/scan_shift.py).
- Floorplan on the outline fixed at RTL freeze (S = 220.32 um), pins on
  routing tracks; the floorplan check passes on F7's final database and,
  in CI, on the placed one, and fails on F1's outline. The outline stands in the limits as
  a goal on die area, which F7 meets.
- Routing: F7's detailed route converged to no violation in 88 minutes on
  12 threads, and the ECO's route in one pass; sign-off routing, LVS and
  DRC (judged rules, 106 of 529 windows) pass.
- Timing: every net is limited to 32 loads, so the register bank's decode
  nets no longer reach the router with 87 loads (F4). F7's routed
  extraction meets setup at SS before the ECO (+7.1 ps at global route,
  +1.7 ps routed), and the ECO only added two hold buffers. Sign-off reads
  +1.7 ps of setup and +6.7 ps of hold.
- Clock tree: clock gates that are a stage or more early get a buffer, and
  clock nets of ten or more buffers are split in passes until none is
  left. F7's worst clock-path slew is 66.2 ps at SS, 50.7 ps at TT and
  45.7 ps at FF (F5 missed 60 ps at TT on two pins), skew at SS 76.1 ps
  (F4 88.3 ps), register clock pins reach 38.8 ps at TT, and port
  registers lie within 35.9 ps of the mean arrival.
- Sign-off: F7, a clean `make signoff` of `7daa54a`, ended
  `SIGNOFF PASS calvia_ppu: 29 passed` with every project check passing, and
  `--release` on its build ended `SIGNOFF PASS calvia_ppu: 30 passed`. The kit has no
  antenna rules.
- Hand-off views: `make views` builds the GDS, the LEF abstract with the
  notch free, Liberty at SS, TT and FF each from a session of its own (F6's, which F7 rebuilt exactly,
  committed under views/), the netlist, the SPEF and the SDC of each mode.
  The integration notes describe them.
- Speed grade constraints: the functional constraints take the core
  period from `CORE_PERIOD`, so the bounds between the clocks, the reset
  pins and the functional-mode scan ports follow the grade, and the
  configurations budget the scan ports as 50% of the period. The early
  runs under both configurations pass the sdc check on Q6's placed
  database.
- Loop clock (release 1.1 flow): the walker's clock gates and registers
  hang on one buffer of their own, so the loop's two registers share their
  clock path down to it. On F8's final layout at 952 ps the loop meets by
  20.7 ps (release 1.0's layout misses by 46.3 ps at that period, run T1):
  reconvergence credit 35.5 ps, unshared clock path 98.5 and 70.7 ps.
- CI: `make ci` runs its parts side by side. CI of commit `c655f77` passed
  in 1,072 s (17.9 minutes), within the aim of 20. CI now also runs the
  1,050 MHz bench and early run; its time on the landing of this commit is
  not yet measured.

## Open

- Release 1.1 is not signed off. Candidate F8 failed `electrical` on two
  clock leaves of the walker (35 registers each against 32) under both
  configurations, fixed in commit `2c569d9`. Candidate F9's ECO route
  (with the retry of `7afaccf`) ended with 7 shorts, so its views are not
  committed. A clean candidate, the commit of its views, and the clean
  release run with `make release` are still to come.
- The loop's two registers are still 27.8 ps apart nominally in F8: the
  cost input register's gated tree below its gate takes 98.5 ps and the
  decision buffer's 70.7 ps. The walker's level registers spread over
  about 50 x 60 um west of the notch, so their gated tree is a stage deeper
  than the others below the loop buffer. A region that held the walker at
  the notch's corner stopped the global placer (Q7).
- core_clk skew at the registers is 91.1 ps at SS in F8 (76.1 ps in F7).
  No limit binds it, and port registers stay within 26.2 ps of the mean.
- The DRC deck runs on its sample of 106 of 529 windows, in the release
  run too, not on the whole die.
- The four mutants that change no output survive (tb/README.rst).
- The block has one flat level, so no flat timing across a hierarchy is
  needed.
