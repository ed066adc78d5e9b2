Clock nets split in passes, and the release candidate (Q5, F6, F7)
==================================================================

F5 missed the project's clock-tree check at TT on two pins, both inputs of
copies of a level-3 buffer of the register tree::

    62.1  buffer   core_clk  BUFx12_ASAP7_75t_L   clkbuf_3_0_0_core_clk_regs_copy_3/A
    61.7  buffer   core_clk  BUFx12_ASAP7_75t_L   clkbuf_3_0_0_core_clk_regs_copy_2/A

Their net, driven by ``clkbuf_2_0_0_core_clk_regs``, had ten buffer loads
over 27 x 40 um. The tree script split every clock net of ten or more
buffer loads, but it chose those nets before it added the level-3 copies,
and the copies are what took this net to ten loads. The script now splits
in passes until no net of ten or more buffer loads is left unsplit
(commit ``7d94288``).

Q5 and F6
---------

Q5 ran the tree and global route with the new script on F5's placed
database. The second pass split three nets with seven copies, one of them
the net above. Skew and slew are ``scripts/clock_tree.tcl`` in the func
mode, on the global-route database with its estimated parasitics, and on
the final database with the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - F5
     - Q5 / F6
   * - split nets, buffer copies
     - 43, 76
     - 46, 83 (two passes)
   * - global route: worst clock-path slew at SS
     - 77.3 ps (Q4, same database as F5)
     - 76.6 ps
   * - global route: level-3 copy ``clkbuf_3_0_0_core_clk_regs_copy_3/A`` at SS
     - 71.4 ps
     - under 61.0 ps (not among the ten worst)
   * - global route: setup at SS, hold at FF
     - +7.7, +8.4 ps
     - +7.1, +9.5 ps
   * - final: worst clock-path slew at SS, TT, FF
     - 70.3, 62.1, 60.9 ps
     - 66.2, 50.7, 45.7 ps
   * - final: pins over the limit
     - 2 at TT
     - none
   * - final: core_clk skew at SS (insertion)
     - 76.5 ps (349.5 to 426.1)
     - 76.1 ps (341.3 to 417.4)
   * - routed setup at SS before the ECO, hold at FF
     - +5.9, -0.3 ps
     - +1.7, +4.3 ps
   * - ECO
     - 10 hold buffers
     - 2 hold buffers
   * - sign-off setup at SS, hold at FF
     - +5.9, +5.1 ps
     - +1.7, +6.7 ps

F6 is ``make signoff`` of commit ``7d94288`` on a copy of F5's build, into
which Q5's tree and global-route databases were copied with their stamps,
so that make started at detailed routing. Detailed routing converged in 77
minutes on 12 threads (18,603, 2,146, 1,398, 43, 4, 1, 1 and 0
violations), the ECO took 19 minutes, and the run ended 2 h 28 min after it
started. The worst clock-path slew at TT is now 50.7 ps, at the operand
gate of the aggregate (``u_aggregate.u_operand_gate.u_icg/CLK``), and the
level-3 copies read 43.3 ps and less. Every project check passed: scan
shift through 16 chains (8,508 flops), four-state simulation, loop path,
SLVT share 7.4% (5,085 of 68,706), utilization 53.1% of the L, clock tree
in both modes at SS, TT and FF, and the floorplan check. The sign-off run
ended ``SIGNOFF FAIL calvia_ppu (not signed off): 28 passed; failed:
rebuilt``, because the committed Liberty views were F5's (927 to 938
entries of each differ, for example a delay table of the ``cfg_clk``
pin at FF, 81.4 against 82.9 ps). The LEF abstract equals F5's. F6's Liberty views are
committed in ``7daa54a``, and the pending row for the clock slew is gone.

Loop path
---------

The worst setup path of F6 is the sibling-cost loop, +1.7 ps at SS on the
final database with the extracted SPEF (``scripts/loop_path.tcl``), down
from +8.3 ps in F5::

    425.5 ^ u_walker.u_cost_input.taken_value[5]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
    499.3 v u_walker.u_cost_input.taken_value[5]$_SDFF_PP0_/QN
    867.0 v place8671/Y (BUFx16f_ASAP7_75t_SL)       32 loads, 51.4 fF
    939.1 v place8667/Y (BUFx12f_ASAP7_75t_SL)       72.2 ps
   1329.2 v u_walker.u_decision_buffer.dec_beat[28]$_SDFFE_PP0P_/D
   1363.3 ^ u_walker.u_decision_buffer.dec_beat[28]$_SDFFE_PP0P_/CLK
            1.7   slack (MET)

The cost register is clocked 62 ps after the decision register (69 ps in
F5). At global route the same path read +7.1 ps and the stage after the
32-load compare net 65.0 ps. The routed wire of that net costs most of the
5.4 ps lost from global route to the routed extraction, against 1.8 ps in
F5. The margin is thin but met at SS on the extracted layout. A change that
would recover it (a smaller fanout limit on the compare net, or a later
decision-buffer branch) changes placement or the tree, and needs another
full run.

F7
--

F7 is ``make signoff`` of commit ``7daa54a`` from a clean clone with an
empty build folder, started at 03:52. The flow repeats exactly at its fixed thread counts,
so F7's placed database should equal F5's and its tree and global-route
databases Q5's. A clean run of ``c655f77`` started in the same way gave
placed and tree DEF files byte-identical to F5's, and was stopped in global
route so that the router's memory stayed free for F6.

F7 ended in 3 h 26 min with SIGNOFF PASS, and its databases from detailed
routing on, and its views, equal F6's byte for byte (runs/2026-12-26-release.rst).

What was not run
----------------

- F6's detailed routing did not start from an empty build, so F6 alone is
  no clean run. F7 is.
- The DRC deck ran on 106 of 529 windows in F6, as in every earlier run.
- ``signoff run --release`` was started once on F5's build (commit
  ``2e3e3fa``) to learn its cost. It was stopped after its LVS check, to
  keep memory free for F6's detailed routing. The checks that it finished
  (lock, rebuilt, size, design, structure, grid, equiv, placement, lvs)
  passed.
