Closure on a clean run of the tip (Q1 to Q4, F5)
================================================

F5 is one ``make signoff`` from a clean clone of commit ``62f7d3f`` with
an empty build folder (RTL of ``6ac5bd8``, unchanged). It carries the die
area goal of the limits, a fanout limit in the constraints, three changes to
the tree script, the stage table of the loop-path check, and the window for
a weight write cut by a cfg reset with the testbench run that checks it.
Scratch runs Q1 to Q4 judged the flow changes at global route first.

Fanout limit
------------

In F4 the register-read path into ``u_regbank.rdata_hold[29]`` read +15.4 ps
at global route and -6.7 ps on the routing stage's extraction. Most of the
loss was in two buffered address-decode nets, because nothing limited
fanout and repair buffered the nets for slew alone::

     87   70.9   65.4   48.8  372.0 v place7513/Y (BUFx10_ASAP7_75t_L)
     77   57.0   95.2  131.4  503.4 v place7512/Y (BUFx6f_ASAP7_75t_SL)
                              -6.7   slack (VIOLATED)

The constraints of both modes now set ``set_max_fanout 32``, derived in the
specification (Clocks and timing budgets) from the 0.8 ps a load that those
nets cost at SS. In Q1 (global placement to global route on F4's scan
database) global placement repaired 320 fanout violations, and no data net
of the placed design has more than 32 loads (F4: 330 nets over 32, up to
110). The same path at global route in Q1 starts with nets of 9, 16 and 23
loads::

      9   24.6   54.6   55.8  163.2 v place12121/Y (BUFx5_ASAP7_75t_L)
     16   30.8   34.3   70.1  233.3 v wire14395/Y (BUFx16f_ASAP7_75t_R)
     23   21.9   93.5   89.3  322.7 v place12120/Y (BUFx2_ASAP7_75t_SL)
                               9.3   slack (MET)

In F5 the paths into ``rdata_hold`` read +9.1 ps at worst at global route
(``rdata_hold[29]``) and +5.9 ps on the routing stage's extraction at SS
(``rdata_hold[21]``, +9.8 ps at global route). Its decode nets now have 28
and 29 loads, and their buffers took 101 and 106 ps::

     29   28.4  126.8  100.8  480.9 ^ place9309/Y (BUFx3_ASAP7_75t_L)
     28   22.1  145.3  105.6  586.6 ^ place9307/Y (BUFx2_ASAP7_75t_L)
     ...
                               5.9   slack (MET)

The worst setup of the design went from +7.7 ps at global route to +5.9 ps
routed, against +8.1 to -6.7 ps in F4. The routed extraction meets setup at
SS before the ECO, which found no setup violation and added ten hold
buffers for the endpoints below 5 ps at FF (routed hold -0.3 ps).

Clock skew
----------

The F4 skew was read on its final database with the extracted SPEF at SS,
sink by sink, grouped by the tree's structure. The trunk is common to every
sink. Below the root, the builder's gate tree feeds the 85 clock gates and
the free-register tree feeds 1,553 registers through three balancing
buffers. The main groups, with the other gates between them:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - arrival min / mean / max (ps)
     - buffers from the port
     - builder's delay buffers
   * - feature lanes' reduce gates
     - 301
     - 322.6 / 333.8 / 341.1
     - 9
     - 1
   * - network gates
     - 1,756
     - 334.3 / 347.5 / 366.1
     - 9 to 10
     - 0 to 1
   * - mask tables, lanes, register bank gates
     - 2,334
     - 346.0 / 353.0 / 362.6
     - 10
     - 1 to 2
   * - free registers
     - 1,553
     - 343.7 / 373.0 / 390.8
     - 11 to 12
     - 3
   * - aggregate ssq, error and normalize gates, walker decision buffer
     - 509
     - 378.0 / 383.5 / 390.4
     - 12
     - 4
   * - squarer
     - 190
     - 399.6 / 405.2 / 410.9
     - 12
     - 5

Wire is 10% of every arrival, early or late, and the clock gates' delay is
19 to 23 ps everywhere. Of the 78 ps between the sinks under 335 ps and
those over 400 ps, 75 ps are buffer stages. The builder balances the gated
trees with whole delay buffers of 25 to 30 ps and left the reduce and
network gates three to four stages short of the squarer. The early sinks
sit in the northwest arm and the east, the late ones in the west, so the
distance from the clock pin does not explain the spread, and neither do the
branch copies (sinks under a copy 322.6 to 410.9 ps, the others 347.8 to
390.5 ps). About 300 of F4's 2,011 hold buffers sit on pairs whose capture
is more than 10 ps later than the launch.

The tree script now gives each clock gate whose registers arrive, on
average, at least half a stage (27 ps at SS) before the mean of all
registers one BUFx12 in front of its clock pin for each stage. On F4's
placement the tree stage then read 64.1 ps of skew instead of 86.6 ps, with
1,118 hold buffers instead of 1,149 and the same setup. The late side was
left alone, since the worst setup path gains from the late decision buffer.

On the fanout-limited placement the squarer's gated tree drove 16 buffers
from its root over 72 um, 94.4 ps at SS at global route against the SDC's
80 ps (Q2). Every clock net with ten or more buffer loads is now split like
a bottom branch (Q3), but a clock gate whose output took two copies spread
out reached 85.6 ps at global route. A gate's output now takes one copy at
most, beside its root buffer (Q4).

Scratch runs
------------

Q1 starts from F4's scan database; Q2 to Q4 start from Q1's placement and
run the tree and global route. Skew and slew are ``scripts/clock_tree.tcl``
at SS on the global-route database with its estimated parasitics (F4's
global-route database read 91.3 ps and 72.7 ps so).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree: setup / hold (ps), hold buffers
     - global route: setup / hold (ps), hold buffers
     - skew (ps)
     - worst clock-path slew (ps)
   * - Q1
     - fanout limit
     - +10.0 / +4.9, 1,048
     - +7.3 / +9.5, 735
     - 89.0
     - 94.4, 10 pins over 80
   * - Q2
     - and early clock gates
     - +10.0 / +5.0, 993
     - +7.5 / +9.5, 741
     - 77.8
     - 94.4, 10 pins over 80
   * - Q3
     - and nets of ten buffers split
     - +10.0 / +5.0, 985
     - +7.3 / +9.5, 718
     - 77.9
     - 85.6, 4 pins over 80
   * - Q4
     - and one copy at a gate's output
     - +10.0 / +5.0, 1,030
     - +7.7 / +8.4, 675
     - 78.3
     - 77.3, none over 80

A first F5 of commit ``1662447`` (Q3's tree script) was stopped in its tree
stage once Q3's global route showed the gate output over the limit.

Stages of F5
------------

F5 ran uninterrupted in 3 h 37 min, with the stages at 8 threads and
detailed routing and the ECO at 12. Its placement and global-route
databases are byte-identical to Q1's and Q4's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - placement
     - +20.2
     - -0.0
     - 220 hold buffers; global placement 7.4 min (F4 11.5 min)
   * - clock tree
     - +10.0
     - +5.0
     - 1,030 hold buffers
   * - global route
     - +7.7
     - +8.4
     - 675 hold buffers; standard-cell area 9,490 um2
   * - detailed route
     - +5.9
     - -0.3
     - 18,686, 2,167, 1,178, 45, 8, 8, 0 violations; 87 min, peak 32.0 GB
   * - ECO
     - +5.9
     - +5.1
     - no setup violation, 10 hold buffers, 20 nets; 7, 0 violations; 35 min
   * - sign-off
     - +5.9
     - +5.1
     -

Stage times: synthesis 5 min, floorplan to global route 37 min, detailed
route 87 min, ECO 35 min, final, GDS and views 11 min, checks and sign-off
42 min.

The project's checks on the final database with its extracted SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 16 chains, 8,508 flops
   * - four-state simulation
     - pass
   * - loop path
     - pass, +8.3 ps
   * - SLVT share
     - pass, 7.4% (5,120 of 68,747)
   * - utilization
     - 53.1% of the L (F4 53.5%)
   * - clock tree, SS
     - pass, registers 349.5 / 381.5 / 426.1 ps, skew 76.5 ps, worst slew 70.3 ps
   * - clock tree, TT
     - fail, skew 59.6 ps, 2 pins over 60 ps (62.1 ps at
       ``clkbuf_3_0_0_core_clk_regs_copy_3/A``)
   * - clock tree, FF
     - pass, skew 51.8 ps, worst slew 60.9 ps
   * - floorplan
     - pass

Both modes read the same clock figures. The two pins over 60 ps at TT are
inputs of copies of a level-3 buffer of the register tree. Their level-2
net ``clknet_2_0_0_core_clk_regs`` drives ten buffers over 27 x 40 um and
was not split, because the tree script picks the nets to split before it
adds the level-3 copies that load it. F4 had the same structure and read
61.7 ps at SS at ``clkbuf_3_0_0_core_clk_regs/A``. The miss stands in
signoff/pending.

Sign-off
--------

``make signoff`` ended::

    SIGNOFF FAIL calvia_ppu (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
            fail views/calvia_ppu_ss.lib: 1 entries differ from build/calvia_ppu/views/calvia_ppu_ss.lib: (its groups)
    make signoff: failed: clock-tree signoff

The committed Liberty views were F4's, and the flow's changes moved every
timing arc, so ``rebuilt`` failed on all three corners. The LEF abstract
was unchanged. The goals check passed (die area 48,540.9 um2 against
48,541). The electrical check now judges the SDC's fanout limit and passed.
Figures: setup +5.9 ps (SS), hold +5.1 ps (FF), port registers within
35.0 ps of the mean arrival, register clock pins at most 39.3 ps at TT,
power 47.6 mW, IR drop 0.52% (3.7 mV), 60,735 logic cells, wire 475,991 um,
0 router violations, no judged DRC marker in 106 of 529 windows. The next
commit carries F5's views, the sign-off record in runs/signoff.csv and the
pending row for the clock-tree check.

``make signoff`` of commit ``2e3e3fa``, which carries those views and
changes no stage input, in the same clone found every stage up to date and
ran the project checks and the sign-off run again in 36 min. It ended::

    SIGNOFF PASS calvia_ppu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: failed: clock-tree

with the same figures and the same clock-tree miss at TT.

Sibling-cost loop
-----------------

``make signoff`` runs ``scripts/loop_path.tcl`` on F5's final database with
its extracted SPEF at SS. The check now lists each cell output of the worst
path with the register groups that first join its fan-in there, since the
flat netlist keeps no names inside the loop. Excerpt of
``reports/loop_path.rpt``::

    Startpoint: u_walker.u_cost_input.taken_value[13]$_SDFF_PP0_
    Endpoint: u_walker.u_decision_buffer.dec_beat[21]$_SDFFE_PP0P_
     439.2 ^ u_walker.u_cost_input.taken_value[13]$_SDFF_PP0_/CLK
    1331.0   data arrival time
    1370.0 ^ u_walker.u_decision_buffer.dec_beat[21]$_SDFFE_PP0P_/CLK
    1339.3   data required time
       8.3   slack (MET)

    Arrival (ps), output pin, cell, register groups that join the fan-in there
       517.6  u_walker.u_cost_input.taken_value[13]$_SDFF_PP0_/QN  u_walker.u_cost_input.taken_value
       590.3  _082085_/Y   XNOR2x2    u_walker.u_levels.threshold_q
       809.8  _082178_/Y   NAND3x1    u_walker.expected_q u_walker.head_node ... u_walker.u_levels.depth ...
       963.1  _083318_/Y   OA21x2     u_walker.u_levels.child_q
      1001.2  _083321_/Y   OA21x2     u_walker.u_levels.reach_1_if_2_q
      1111.1  _096695_/Y   AND2x2     u_walker.u_levels.root_budget
      1162.9  _096696_/Y   AO21x1     u_walker.u_levels.budget_0_if_1_q u_walker.u_levels.budget_0_if_2_q
      1189.3  _096712_/Y   AO21x1     u_walker.next_node_q u_walker.skip_node_q ...
      1262.1  _096717_/Y   AO22x2     u_walker.phase_q u_walker.u_levels.root_bound u_walker.u_levels.root_pruned
      1304.1  _096719_/Y   OA211x2    dec_ready u_core_reset.delay_stages ... u_walker.u_decision_buffer.out_valid_q
      1331.0  _096720_/Y   OA21x2     u_walker.u_decision_buffer.dec_beat

So the path has four stages. The subtract and compare against the
precomputed threshold take 292 ps from the cost register's output (517.6 to
809.8 ps, eight cells), the selection on the lower levels' prune outcomes
and partial budgets 352 ps (to 1,162.9 ps, with a chain of three buffers
on a high-fanout net), the next issue's select 63 ps (to 1,225.4
ps), and the issue gating on the walker's phase, ``dec_ready`` and the
output buffer 106 ps. The slack is +8.3 ps (F4 +7.9 ps), and the README
takes its figure from this run. The cost register is clocked 69 ps after
the decision register here (F4 32 ps).

CI
--

CI took 1,540 s on its last landing against the aim of 20 minutes. Its
long pole is one chain of steps, each waiting on the one before, and the
function run beside it (about 6 minutes) never sets the time. Step times of
a ``.ci/run`` from a clean clone with an empty HOME, read from the stage
logs and the file times:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis (ABC alone about 3)
     - 5.3
   * - floorplan, grid, scan flops
     - 2.5
   * - global placement
     - 12.8
   * - constraint checks, floorplan check and early run, side by side
     - 2.1

``make ci`` now runs the source checks beside synthesis instead of ahead of
it, and starts the two constraint checks, the floorplan check and the early
sign-off run together once global placement ends (``make -k -j 5 -O``, so
that every check reports even when another fails). ``.ci/run`` of commit
``f1a4d87`` took 1,378 s (23.0 minutes) on this machine with an OpenROAD
run beside it (load 4.9 at the start, 10.3 at the end). On the same step
times the old order would have taken about 1,499 s.

Global placement is most of the rest. Its first timing-driven iteration
spends 7.5 of its 12.8 minutes in repair_design on one core, putting back
the buffering (2,462 buffers in 554 nets) that the stage's
``remove_buffers`` has just taken out. Keeping the synthesis buffers, or one
timing-driven iteration instead of two, changes the placement, so neither
was tried in this run.

What was not run
----------------

No clean ``make signoff`` of a commit that carries F5's views has run, so
the design is not signed off on a clean run. The DRC deck ran on its default
sample of 106 windows, and ``signoff run --release`` was not run. The skew
fix was measured on the tree stage of F4's placement and on Q2 to Q4, and
the late side of the tree (the squarer's five delay buffers) was not
changed. The two further cuts of global placement's time for CI were not
tried, and CI of commit ``62f7d3f`` was not timed. Q1 to Q4 did not route.
