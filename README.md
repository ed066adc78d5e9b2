# Calvia-PPU

Calvia-PPU is the VVC multi-type-tree split predictor of an encoder core.
For each 128x128 luma CTU it computes 8x8 block features, aggregates them
into statistics for the 85 quadtree nodes from 16x16 to 128x128, runs a
small INT8 network per node to choose which binary and ternary splits the
RDO engine evaluates, and then walks the tree with the RDO engine, pruning
siblings as soon as their running cost reaches the parent's cost. It is one
flat ASAP7 hard macro, `calvia_ppu`, on an L-shaped outline, with seven
256x128 SRAMs.

The block comes in two speed grades on one layout: 1.0 GHz (core_clk
period 1.000 ns) and 1,050 MHz (0.952 ns), with every other target the
same. The layout is closed at 0.952 ns, and `make signoff` judges it under
both sets of limits (`signoff/calvia_ppu.toml` and
`signoff/calvia_ppu_1050.toml`).

![final layout](runs/final.png)

The picture is the final database of run F10b (runs/README.rst), which
run F11 rebuilt byte for byte, without filler and decap: the SRAMs in grey,
cells by threshold voltage (LVT blue, RVT green, SLVT red), the notch in
the northeast, pins in magenta.

**Status: release 1.1 is signed off at 1.0 GHz.** Run F11, `make signoff` of
commit `22e4e99` from a clean clone with an empty build folder, ended
`SIGNOFF PASS calvia_ppu: 29 passed`, and every project check passed. Its
1,050 MHz run ended `SIGNOFF FAIL calvia_ppu_1050 (not signed off): 28
passed; failed: routing`: the kernel killed one router session of the
routing check when the host ran out of memory, with the release runs started
beside it (runs/2026-12-27-release-1-1.rst). Every other check of that run
passed, and F10b's run on the same final database had passed the routing
check. `make release` on the same build then ended `SIGNOFF PASS` under both
configurations (30 passed each), the routing check included. Release 1.0
(commit `7daa54a`, run F7) is signed off at 1.0 GHz.

## RTL

The RTL is the content of `rtl/` as of commit `90a0863`. The outline was
fixed at RTL freeze (commit `6ac5bd8`), and `90a0863` changes only the
register port's front end, so that no request is taken after `cfg_rst_n`
falls, and a comment of the sample input. At freeze the design held
9,427.9 um2 of cells, 146.4 um2 of taps and 9,831.4 um2 of SRAM (F1 after
global routing, scripts/utilization.tcl), so 54% utilization of the L gives
a side of S = 218.90 um and a bounding box of 47,915 um2. The floorplan uses
S = 220.32 um, the next side on the 2.16 um grid (bounding box 48,541 um2),
from run F2 on.

## Targets and measured results

Each grade's column comes from run F11 (runs/2026-12-27-release-1-1.rst),
the clean release run of release 1.1: the sign-off run under that grade's
configuration (build/signoff/calvia_ppu and build/signoff/calvia_ppu_1050)
or, where named, the project's own checks on F11's final database with its
extracted SPEF. F11's final database is byte-identical to that of run F10b
(runs/2026-12-27-register-port.rst), and every figure below equals F10b's.
The release 1.0 column is run F7 (runs/2026-12-26-release.rst), the layout
of the RTL before the register port's change. Power and IR drop rest on the
SRAM's typical-only model and are estimates.

| target | limit | release 1.0, F7, 1.0 GHz | F11, 1.0 GHz | F11, 1,050 MHz | source |
| --- | --- | --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 ps | +1.7 ps | +71.0 ps | +23.0 ps | signoff slack |
| hold at FF, 10 ps uncertainty | >= 0 ps | +6.7 ps | +1.9 ps | +1.9 ps | signoff slack |
| sibling-cost loop slack at SS | >= 0 ps | +1.7 ps | +73.0 ps | +25.0 ps (`taken_value[27]` to `dec_beat[3]`) | scripts/loop_path.tcl |
| CTU throughput | <= 2,048 cycles | 2,048 | 2,048 | 2,048 | bench `+test=workload` |
| cost at the pins to the issue it shapes | <= 4 cycles | 2 cycles | 2 cycles | 2 cycles | bench `+test=cost_loop` |
| back-to-back costs that each change the next issue | at most 3, as the specification derives | 3 in a row (CTU 3), 2 with four outstanding (CTU 4) | the same | the same | bench `+test=cost_loop` |
| die area, outline fixed at RTL freeze | <= 48,541 um2 | 48,540.9 um2 | 48,540.9 um2 | 48,540.9 um2 | signoff goals |
| SLVT share of cells | <= 25% | 7.4% | 7.4% (5,153 of 69,698) | same layout | scripts/slvt_share.tcl |
| cells | about 50,000 (sign-off bar 150,000) | 60,735 logic, 68,706 in all | 60,759 logic, 69,698 in all | same layout | signoff size, scripts/slvt_share.tcl |
| utilization of the die L (cells, taps and SRAMs over 0.75 S^2) | 54% at RTL freeze | 53.1% | 53.3% (19,403.3 of 36,405.7 um2) | same layout | scripts/utilization.tcl |
| register clock-pin slew at TT | <= 60 ps | 38.8 ps | 36.1 ps | 36.1 ps | signoff clocks |
| clock-path slew at every tree pin, SS / TT / FF | <= 80 / 60 / 80 ps | 66.2 / 50.7 / 45.7 ps | 62.2 / 54.7 / 52.4 ps | same layout | scripts/clock_tree.tcl |
| core_clk skew at the registers, SS | | 76.1 ps | 86.9 ps (350.0 to 436.9 ps) | same layout | scripts/clock_tree.tcl |
| port registers from the mean clock arrival, SS | <= 5% of the period | 35.9 ps (limit 50) | 32.6 ps (limit 50) | 32.6 ps (limit 47.6) | signoff clocks |
| static IR drop, each SRAM at 3 mW | <= 3% per rail | 0.52% | 0.71% (4.98 mV), power 47.8 mW | 0.75% (5.23 mV), power 49.1 mW | signoff ir, power |
| coverage, lines and branches | >= 90% | 100% and 100% | 100% and 100% | 100% and 100% | signoff coverage |
| mutants, all and control | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | 26 of 30, 20 of 20 | signoff mutants |
| fanout at every pin | <= 32 | pass | pass | pass | signoff electrical |
| scan shift through all 16 chains | no broken or inverted bit | pass | pass, 8,509 flops | same layout | scripts/scan_shift.py |
| router violations, DRC, LVS | clean | 0; no judged marker in 106 of 529 windows; no short or open | 0; no judged marker in 106 of 529 windows; no short or open | the same (release run; the `make signoff` run's routing check was killed for lack of memory) | signoff routing, drc, lvs |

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

Its register port takes a write that is raised in the first two cfg_clk
cycles of a cfg reset and performs it without an acknowledge. Release 1.1
does not. A checkout of `7daa54a` still rebuilds its own layout and views,
as F7 showed from a clean clone. Its sign-off run no longer passes in this
project, because the lock now holds the 1,050 MHz limits that the commit
lacks: a lock-only run on a checkout of `7daa54a`
(`signoff run signoff/calvia_ppu.toml --only lock`) ended
`FAIL lock: 1 of 9 locked files are missing or changed:
signoff/calvia_ppu_1050.limits.toml`. No full sign-off run of that checkout
was made against the current lock.

## Release 1.1

Release 1.1 is the RTL of commit `90a0863` on one layout closed at 952 ps,
in the 1.0 GHz and the 1,050 MHz grade, and its release commit is
`22e4e99`. Its clean release run is F11
(runs/2026-12-27-release-1-1.rst): `make signoff` of `22e4e99` from a
clean clone with an empty build folder, then `make release` on the same
build. Verdicts:

    make signoff:   SIGNOFF PASS calvia_ppu: 29 passed
                    SIGNOFF FAIL calvia_ppu_1050: 28 passed; failed: routing
                    (a router session killed for lack of memory)
    make release:   SIGNOFF PASS calvia_ppu: 30 passed
                    SIGNOFF PASS calvia_ppu_1050: 30 passed

F11 rebuilt the layout of run F10b byte for byte (its GDS differs only in
its date fields), and the LEF abstract and Liberty views that it built
equal those under views/, which are F10b's.

No ECO script or patch outside the flow's own ECO stage was made for
either release, so none is kept outside the build.

| view | file | committed |
| --- | --- | --- |
| layout | build/calvia_ppu/6_final.gds | no |
| abstract, notch free | views/calvia_ppu.lef | yes |
| timing models at SS, TT and FF | views/calvia_ppu_ss.lib, calvia_ppu_tt.lib, calvia_ppu_ff.lib | yes |
| netlist | build/calvia_ppu/views/calvia_ppu.v | no |
| parasitics at SS, TT and FF | build/calvia_ppu/views/calvia_ppu_ss.spef, _tt, _ff | no |
| constraints of each mode at each grade | build/calvia_ppu/views/calvia_ppu_func.sdc, calvia_ppu_shift.sdc, calvia_ppu_1050_func.sdc, calvia_ppu_1050_shift.sdc | no |

The integration notes (doc/integration.rst) give both grades' clock
requirements and describe these views.

## Closed

- Specification, interface description, integration notes and review table
  (R1 to R13, the later findings S1 to S3, and G1 to G5 for the 1,050 MHz
  grade).
- Reference model, bit-exact, with self-checks; generated cases.
- Full-size RTL at `LANES = 8`, which the 2,048-cycle CTU time requires.
- Register port in a cfg reset: from the fall of `cfg_rst_n` until its
  synchronous reset ends the front end takes no request, and the held
  address and data load only on a synchronous enable. `+test=reset_wait`
  ends with 35 cfg resets that raise writes in each of the first three
  cfg_clk cycles and cut writes whose pins change in the reset; it fails on
  the front end of release 1.0 and passes on release 1.1.
- Testbench: twelve runs pass on the RTL at 1.000 and 0.952 ns, with both
  required figures, including `+test=reset_wait` for review finding S3
  (cfg resets at 55 timings against a weight write that waits on a long
  core reset).
- A weight write that waits on a core reset and is cut by a cfg reset is
  dropped when cfg_clk edge 4 after the cfg reset comes before core_clk edge
  5 after the core release, and performed when cfg_clk edge 3 comes after
  core_clk edge 7, with either allowed in between (interface description,
  Weight write cut by a cfg reset), and `+test=reset_wait` checks both
  sides. The window is stated in clock edges, so it holds at the 1,050 MHz
  grade's ratio of 5.25 core periods to a cfg_clk period.
- Mutants: 26 of 30 in the all draw and 20 of 20 in control logic;
  coverage 100% of lines and branches with two reasoned exclusions
  (signoff/coverage.toml); four-state simulation of the control outputs
  after reset passes (scripts/four_state.sh).
- Scan: sixteen chains stitched by location after global placement, chains
  0 to 14 on core_clk and 15 on cfg_clk, synchronizer pairs kept in order;
  the shift simulation passes on F11's final netlist
  (scripts/scan_shift.py).
- Floorplan on the outline fixed at RTL freeze (S = 220.32 um), pins on
  routing tracks; the floorplan check passes on F11's final database and,
  in CI, on the placed one, and fails on F1's outline. The outline stands
  in the limits as a goal on die area, which F11 meets.
- Routing: the detailed route of F10, which F11 repeated byte for byte,
  converged to no violation on 12 threads (58 minutes in F10, 85 in F11 on
  a slower host). The ECO stage routes again the nets that the router's
  report names when a session ends with violations (up to three sessions),
  and F11's ECO route ended clean in its first session.
- Timing at 952 ps: synthesis and every repair work to 952 ps, and the
  walker's clock gates and registers hang on one loop buffer, so the loop's
  two registers share their clock path down to it. In F11 the loop meets
  by 25.0 ps at 952 ps and by 73.0 ps at 1.0 GHz (scripts/loop_path.tcl),
  and sign-off reads setup +23.0 ps at 952 ps and +71.0 ps at 1.0 GHz,
  and hold +1.9 ps at FF.
- Clock tree: the ECO stage sizes up a clock buffer whose loads read over
  68 ps at SS on the routed parasitics (in F11 the driver of the walker's
  19 register leaves, to BUFx24). F11's worst clock-path slew is 62.2 ps
  at SS, 54.7 ps at TT and 52.4 ps at FF, register clock pins reach
  36.1 ps at TT, port registers lie within 32.6 ps of the mean arrival,
  and the skew at the registers is 86.9 ps at SS.
- Sign-off at 1.0 GHz: F11, `make signoff` of `22e4e99` from a clean
  clone with an empty build folder, ended `SIGNOFF PASS calvia_ppu: 29
  passed` with every project check passing, and its two sign-off runs
  wrote the same figures to runs/signoff.csv as F10b's.
- Release run: `make release` on F11's build ended `SIGNOFF PASS
  calvia_ppu: 30 passed` and `SIGNOFF PASS calvia_ppu_1050: 30 passed`,
  its record check finding both grades' figures within the bounds of
  runs/signoff.csv. The kit has no antenna rules.
- Speed grade constraints: the functional constraints take the core
  period from `CORE_PERIOD`, so the bounds between the clocks, the reset
  pins and the functional-mode scan ports follow the grade, and the
  configurations budget the scan ports as 50% of the period.
- CI: `make ci` runs its parts side by side, the 1,050 MHz bench and early
  run included, and passes.

## Open

- Sign-off at 1,050 MHz in `make signoff`: F11's `make signoff` ran that
  grade's sign-off run beside three others, and the kernel killed one of
  its routing check's router sessions for lack of memory (28 passed;
  failed: routing). `make release` on the same build then passed that
  grade with 30 checks, the routing check included, but no `make signoff`
  of the grade has passed from a clean checkout.
- CI time: the landing of commit `22e4e99` passed CI in 1,610 s (26.8
  minutes), over the aim of 20 minutes; the landing of `0f63a34` took
  1,200 s. What took the time on the CI host was not recorded.
- The loop's two registers sit below different gated trees under the loop
  buffer, so their nominal clock arrivals still differ: below the loop
  buffer the launch register's path takes 97.2 ps and the capture
  register's 81.0 ps at SS, 16.2 ps apart, in F11 at 952 ps
  (scripts/path_classes.tcl, loop path without derates; 27.8 ps in F8).
- The DRC deck runs on its sample of 106 of 529 windows in every sign-off
  run, not on the whole die.
- The four mutants that change no output survive (tb/README.rst).
- The clock tree stage builds the walker's register leaves behind one
  buffer, which the ECO stage then sizes up. A tree stage that splits that
  net would make the ECO's sizing unneeded, but it changes the layout from
  the clock tree on and was not run.
- The block has one flat level, so no flat timing across a hierarchy is
  needed.
