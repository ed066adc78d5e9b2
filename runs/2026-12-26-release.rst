Release run (F7)
================

F7 is ``make signoff`` of commit ``7daa54a`` from a clean clone with an
empty build folder. The commit carries the tree script that splits clock
nets in passes and the Liberty views of F6, and nothing is pending in it.
``signoff run signoff/calvia_ppu.toml --release --out
build/signoff/release`` then ran on F7's build, beside the sign-off run of
``make signoff``, once the views were built. Both ended in SIGNOFF PASS::

    make signoff:   SIGNOFF PASS calvia_ppu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    --release:      SIGNOFF PASS calvia_ppu: 30 passed; not applicable: frozen, antenna, levels, faults

Every project check passed in ``make signoff``: scan shift through 16
chains (8,508 flops), four-state simulation, loop path (+1.7 ps), SLVT
share (7.4%), utilization (53.1% of the L), clock tree in both modes at
SS, TT and FF, and the floorplan check. ``make signoff`` exited with 0.

Every database of F7 from placement on is byte-identical to its
counterpart in F5 (placement), Q5 (tree) or F6 (detailed route, ECO and
final DEF). The views that F7 built equal the committed ones byte for byte,
the LEF abstract and all three Liberty models.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - F7 (minutes)
     - F5 (minutes)
   * - synthesis
     - 5
     - 5
   * - floorplan, grid, scan flops, global placement, stitching, placement
     - 17
     - 18
   * - tree
     - 7
     - 7
   * - global route
     - 17
     - 16
   * - detailed route (12 threads)
     - 88
     - 87
   * - ECO
     - 21
     - 35
   * - final, GDS and views
     - 12
     - 11
   * - checks and sign-off run
     - 47
     - 42
   * - total
     - 3 h 26 min
     - 3 h 37 min

Figures
-------

F5 is the closure run (runs/2026-12-25-closure.rst). F7's figures are its
sign-off run's or, where named, the project's own checks on its final
database with the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - F7
     - F5
   * - routed setup at SS before the ECO, hold at FF
     - +1.7, +4.3 ps
     - +5.9, -0.3 ps
   * - ECO
     - 2 hold buffers
     - 10 hold buffers
   * - sign-off setup at SS, hold at FF
     - +1.7, +6.7 ps
     - +5.9, +5.1 ps
   * - sibling-cost loop at SS (scripts/loop_path.tcl)
     - +1.7 ps
     - +8.3 ps
   * - worst clock-path slew at SS, TT, FF (scripts/clock_tree.tcl)
     - 66.2, 50.7, 45.7 ps
     - 70.3, 62.1, 60.9 ps (2 pins over 60 ps at TT)
   * - core_clk skew at SS (insertion)
     - 76.1 ps (341.3 to 417.4)
     - 76.5 ps (349.5 to 426.1)
   * - register clock-pin slew at TT, port registers from the mean at SS
     - 38.8, 35.9 ps
     - 39.3, 35.0 ps
   * - power on ``+test=workload`` at TT, static IR drop (estimates)
     - 47.6 mW, 0.52% (3.66 mV)
     - 47.6 mW, 0.52% (3.66 mV)
   * - cells in all, SLVT share
     - 68,706, 7.4%
     - 68,747, 7.4%
   * - cell area, wire length
     - 9,343 um2, 475,910 um
     - 9,346 um2, 475,991 um
   * - utilization of the L, die area
     - 53.1%, 48,540.9 um2
     - 53.1%, 48,540.9 um2
   * - router violations, judged DRC markers
     - 0, 0 in 106 of 529 windows
     - 0, 0 in 106 of 529 windows
   * - verdict of ``make signoff``
     - SIGNOFF PASS, 29 passed; every project check passed
     - SIGNOFF FAIL (rebuilt: F4's views committed), clock-tree check failed
   * - verdict of ``--release``
     - SIGNOFF PASS, 30 passed (48 min, beside the sign-off run)
     - not run

The two loop results
--------------------

The sibling-cost loop's own path, on F7's final database with the
extracted SPEF at SS (``scripts/loop_path.tcl``), is the path of F6 (the
cell list with the register groups that join it is in
runs/2026-12-26-release-candidate.rst)::

    425.5 ^ u_walker.u_cost_input.taken_value[5]$_SDFF_PP0_/CLK
   1329.2 v u_walker.u_decision_buffer.dec_beat[28]$_SDFFE_PP0P_/D
   1363.3 ^ u_walker.u_decision_buffer.dec_beat[28]$_SDFFE_PP0P_/CLK
            1.7   slack (MET)

The back-to-back case is the testbench run ``+test=cost_loop`` in the
release run's bench check, where the RDO engine returns costs on
consecutive edges::

    walk 3: 85 costs in back-to-back windows, 47 change the issue that follows them, 32 dropped, longest run 3, 15 runs of three, most outstanding 3
    walk 4: 85 costs in back-to-back windows, 31 change the issue that follows them, 48 dropped, longest run 2, 0 runs of three, most outstanding 4
    FIGURE cost_latency 2

At most three costs in a row each change the issue that follows (CTU 3,
walk 3), two with four issues outstanding (CTU 4), and a cost at the pins
reaches the issue that reflects it within 2 cycles (limit 4). The
specification allows no run longer than three (Calvia-PPU specification,
Cost-to-issue latency).

What was not run or only sampled
--------------------------------

- The DRC deck ran on its sample of 106 of the die's 529 windows, in both
  runs. The whole die was not checked.
- The kit has no antenna rules and no LVS deck. Sign-off's LVS traced the
  GDS's metal and vias to the cells' pins and extracted no device, and took
  the SRAMs as their LEF pins.
- Power and IR drop rest on the SRAM's typical-only model and 3 mW for
  each SRAM, so both are estimates. Paths that touch the SRAMs are
  estimates for the same reason.
- Equivalence and gate-level comparison hold ``scan_en`` and ``scan_mode``
  low. The scan chains are checked by the project's shift simulation.
- Four mutants that change no output survive (tb/README.rst).
