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

The picture is the final database of runs F6 and F7, which are
byte-identical (runs/README.rst), without filler and decap: the SRAMs in
grey, cells by threshold voltage (LVT blue, RVT green, SLVT red), the notch
in the northeast, pins in magenta.

**Status: signed off.** Release 1.0 is commit `7daa54a`. Run F7, `make signoff`
of that commit from a clean clone with an empty build folder, rebuilt every
stage to the GDS and the hand-off views in 3 h 26 min and ended
`SIGNOFF PASS calvia_ppu: 29 passed`, with every project check passing. Its views equal the
committed ones byte for byte. `signoff run signoff/calvia_ppu.toml
--release` on F7's build ended `SIGNOFF PASS calvia_ppu: 30 passed`. Nothing is pending.

## RTL freeze

The RTL is frozen at the content of `rtl/` as of commit `6ac5bd8`, which every
run since the first synthesis has used. No run called for an RTL change. At
freeze the design held 9,427.9 um2 of cells, 146.4 um2 of taps and
9,831.4 um2 of SRAM (F1 after global routing, scripts/utilization.tcl), so
54% utilization of the L gives a side of S = 218.90 um and a bounding box of
47,915 um2. The floorplan uses S = 220.32 um, the next side on the 2.16 um
grid (bounding box 48,541 um2), from run F2 on.

## Targets and measured results

Figures come from the release run F7 on the frozen RTL
(runs/2026-12-26-release.rst), `make signoff` of commit `7daa54a` from a
clean clone. They are the sign-off run's (build/signoff/calvia_ppu,
recorded in runs/signoff.csv) or, where named, the project's own checks on
the final database with its extracted SPEF. F7's databases from detailed
routing on are byte-identical to F6's, so F6's record
(runs/2026-12-26-release-candidate.rst) explains the same figures. Power
and IR drop rest on the SRAM's typical-only model and are estimates.

| target | limit | measured | source |
| --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 ps | +1.7 ps | signoff slack |
| hold at FF, 10 ps uncertainty | >= 0 ps | +6.7 ps | signoff slack |
| sibling-cost loop slack at SS | >= 0 ps | +1.7 ps (cost register `taken_value[5]` to `dec_beat[28]`), F7 | scripts/loop_path.tcl |
| CTU throughput | <= 2,048 cycles | 2,048 cycles (`FIGURE ctu_cycles`) | bench `+test=workload` |
| cost at the pins to the issue it shapes | <= 4 cycles | 2 cycles (`FIGURE cost_latency`), F7 | bench `+test=cost_loop` |
| back-to-back costs that each change the next issue | at most 3, as the specification derives | 3 in a row (CTU 3), 2 with four issues outstanding (CTU 4), F7 | bench `+test=cost_loop` |
| die area, outline fixed at RTL freeze | <= 48,541 um2 | 48,540.9 um2 (S = 220.32 um) | signoff goals |
| SLVT share of cells | <= 25% | 7.4% (5,085 of 68,706) | scripts/slvt_share.tcl |
| cells | about 50,000 (sign-off bar 150,000) | 60,735 without buffers and ties; 68,706 in all | signoff size, scripts/slvt_share.tcl |
| utilization of the L | 54% at RTL freeze | 53.1% at S = 220.32 um | scripts/utilization.tcl |
| register clock-pin slew at TT | <= 60 ps | 38.8 ps | signoff clocks |
| clock-path slew at every tree pin | <= 80 ps at SS and FF, 60 ps at TT | 66.2, 50.7 and 45.7 ps | scripts/clock_tree.tcl |
| core_clk skew at the registers, SS | | 76.1 ps (insertion 341 to 417 ps) | scripts/clock_tree.tcl |
| port registers from the mean clock arrival, SS | <= 50 ps | 35.9 ps | signoff clocks |
| static IR drop, each SRAM at 3 mW | <= 3% per rail | 0.52% (3.7 mV); power 47.6 mW on `+test=workload` at TT | signoff ir, power |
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
| `make views` | GDS, and the LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC under build/calvia_ppu/views |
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

## Release 1.0

The release is commit `7daa54a`, the commit of run F7. Later commits
change only documents and run records. F7's verdicts:

    make signoff:                SIGNOFF PASS calvia_ppu: 29 passed
    signoff run ... --release:   SIGNOFF PASS calvia_ppu: 30 passed

The hand-off views, each built by `make views` from F7's final database
(doc/integration.rst lists their corners, modes, pins, clocks, scan chains
and supplies):

| view | file | committed |
| --- | --- | --- |
| layout | build/calvia_ppu/6_final.gds | no |
| abstract, notch free | views/calvia_ppu.lef | yes |
| timing models at SS, TT and FF | views/calvia_ppu_ss.lib, calvia_ppu_tt.lib, calvia_ppu_ff.lib | yes |
| netlist | build/calvia_ppu/views/calvia_ppu.v | no |
| parasitics at SS, TT and FF | build/calvia_ppu/views/calvia_ppu_ss.spef, _tt, _ff | no |
| constraints of the func and shift modes | build/calvia_ppu/views/calvia_ppu_func.sdc, calvia_ppu_shift.sdc | no |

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
- CI: `make ci` runs its parts side by side. CI of commit `c655f77` passed
  in 1,072 s (17.9 minutes), within the aim of 20.

## Open

- The sibling-cost loop meets timing by 1.7 ps in F7 (8.3 ps in F5). The
  cost register is clocked 62 ps after the decision register, and the
  routed 32-load compare net costs about 5 ps more than at global route.
- The DRC deck runs on its sample of 106 of 529 windows, in the release
  run too, not on the whole die.
- The four mutants that change no output survive (tb/README.rst).
- The block has one flat level, so no flat timing across a hierarchy is
  needed.
