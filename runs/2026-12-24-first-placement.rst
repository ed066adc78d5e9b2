First synthesis and placement (S1, P1)
======================================

The first full-size netlist was synthesized in ORFS at the slow corner with
LVT first, RVT and SLVT allowed, no stock adder map and no ABC pass of the
stock script (flow/config.mk). The project's own stages then built the L
floorplan, the power grid, swapped every flop for its scan twin and placed
the design with timing repair at SS and FF (flow/).

Synthesis
---------

``reports/synth_stat.txt`` of S1::

    67953 1.81E+04 cells
    Chip area for module '\calvia_ppu': 18098.834520

That is 8,469 um2 of standard cells and 9,631 um2 for the seven SRAMs
(Liberty areas). The cell count is 36% above the plan's estimate of about
50,000, with 8,508 flops. The largest parts are the decision network
(about 18,800 cells in its unit synthesis), the aggregation stage (12,600)
and the feature lanes (10,800). ``LANES`` stays at 8: at 4 lanes a CTU takes
4,096 cycles, against the specification's limit of 2,048, although it would
bring the count to about 64,000 (the lanes at 4 synthesized to 7,500 cells
in their unit run).

Floorplan
---------

The floorplan stage derives the side of the square from the synthesized
area, the scan swap and 15% for repair and the tree, at 54% utilization of
the L::

    outline: cells 8467 um2, scan swap 620 um2 (8508 flops), SRAM 9831 um2, expected 20282 um2, side 224.64 um

OpenROAD took the L as a polygon die (``IFP-0106 Initializing floorplan in
polygon mode``), and the notch also carries a placement blockage and routing
obstructions on every layer. The SRAMs are placed by query as the plan
assigns them: S0A and S0B at the north edge of the northwest quarter, S1A and
S1B at the west edge of the southwest quarter, S2A, S2B and W along the south
edge of the southeast quarter, each upright with its pins towards the logic
that uses it.

Placement
---------

P1 placed 65,295 logic cells and 5,226 taps and end caps. From the placement
reports (ideal clocks, estimated parasitics)::

    slow setup 18.6 ps, hold 38.3 ps
    fast setup 196.9 ps, hold -0.4 ps
    tns max 0.0

The worst setup path at SS is the sibling-cost loop, as the plan expects.
``scripts/loop_path.tcl`` reports it from the walker's cost register through
the threshold compare and the prune selection into the decision output's skid
entry::

    Startpoint: u_walker.u_cost_input.taken_value[17]$_SDFF_PP0_
    Endpoint: u_walker.u_decision_buffer.skid_beat_q[22]$_SDFFE_PP0P_
                                 943.0   data arrival time
                                 941.2   data required time
                                  -1.8   slack (VIOLATED)

The path has 23 gates after the cost register, four of them buffers that
repair inserted, two on the cost register's fanout. The stage's own report of the worst setup path
(+18.6 ps) and this script disagree; the script's session was not set up
exactly like the stage's, and the cause is not yet found.

The next worst paths are the clock-domain crossings from the cfg_clk
front end's held address to the core's read-data register, which are bound
to 1 ns by ``set_max_delay`` and meet it with 22 ps to spare.

SLVT share, from ``scripts/slvt_share.tcl``::

    cells 65295: LVT 12934, RVT 47601, SLVT 4760 (7.3%); 5226 taps, fill and decap not counted

The early sign-off run on this database (``signoff run --early``) passed
lock, placement (taps), sdc, constrained and exceptions in both modes, once
the shift mode's port budgets were written into the sign-off configuration.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - S1 / P1
   * - cells after synthesis
     - about 50,000
     - 67,953
   * - standard-cell area after placement
     - about 7,000 um2
     - 9,251 um2 (9,105 of cells, 146 of taps)
   * - side of the square
     - about 205 um
     - 224.64 um (floorplan estimate); 217.1 um at 54% from the placed area
   * - utilization of the L
     - 54%
     - 50.4% (19,082 um2 of cells, taps and SRAMs in 37,847 um2)
   * - setup at SS, placed
     -
     - +18.6 ps
   * - loop slack at SS, placed
     -
     - -1.8 ps
   * - SLVT share
     - at most 25%
     - 7.3%
   * - density within 25 um of the inner corner
     - 60 to 70% (review, tables in the corner)
     - 41.1%
   * - network's worst stage at SS
     -
     - +64.2 ps

The decision network's worst paths at SS (finding R8), read from the same
database with ``report_checks`` to the network's registers::

    u_network.g_group[3].u_group.group_sum[18]$_DFF_P_/D    934.8  870.6   64.2 (MET)
    u_network.g_group[1].u_group.group_sum[18]$_DFF_P_/D    933.9  857.3   76.6 (MET)
    u_network.g_group[0].u_group.g_mac[1].u_mac.accumulator[23]$_SDFFCE_PP1P_/D  933.6  856.8   76.8 (MET)

Layer 2's first adder stage (a group's sum of four products) and the MAC
accumulators are the network's longest stages, each with more than 60 ps to
spare, so the two-stage tree of R8 holds.

Placed density in the L within 25 um of the inner corner (finding R7), from
``scripts/corner_density.tcl``::

    inner corner: 6091 cells, 771 um2 of cells in 1875 um2 of the L, density 41.1%

The review expected 60 to 70% there with the mask tables in the corner.
With the tables moved beside the network it is 41%.

Second placement (P2)
---------------------

P2 placed the same netlist with the flow as committed: global placement as a
stage of its own, with the 12 um channel in front of each SRAM's pin edge
held at half density while cells spread, and the synthesis buffers removed
before the timing-driven placer buffers the nets again. From its reports::

    slow setup 19.8 ps, hold 38.3 ps
    fast setup 173.4 ps, hold -0.1 ps
    tns max 0.0

The loop path now meets timing (``scripts/loop_path.tcl``)::

    Startpoint: u_walker.u_cost_input.taken_value[10]$_SDFF_PP0_
    Endpoint: u_walker.u_decision_buffer.dec_beat[1]$_SDFFE_PP0P_
                                 920.7   data arrival time
                                 941.3   data required time
                                  20.6   slack (MET)

The network's worst stage has +65.4 ps (a group sum of layer 2), the SLVT
share is 7.4% (4,803 of 65,313 cells), and the density within 25 um of the
inner corner is 41.1%. The cells take 9,108 um2 and the taps 146 um2.
This run was not repeated, so how much of the loop's gain of 22 ps comes
from the channels and how much from run-to-run variation of the placer is
not known.

Not run or not checked
----------------------

Clock tree synthesis, routing, extraction and every sign-off check after
placement were not run. Hold at FF is -0.4 ps before the tree and before
hold repair, so it says little.

Project checks on bad inputs
----------------------------

Each of the project's own checks was run once on an input made bad on
purpose, in a scratch copy:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scripts/check_floorplan.py
     - P2's DEF with ``cost_value[5]`` moved 62 um up the notch edge
     - ``FAIL: pin cost_value[5] at (112.12, 180.00) is not on the notch's
       vertical edge within 20.0 um of the corner``, exit 1
   * - scripts/corner_density.tcl
     - a database name that does not exist
     - ``Error: corner_density.tcl, 6 ORD-0007``, exit 1
   * - scripts/lint.sh
     - an injected syntax error, and an injected warning
     - exit 1 on each
   * - model/test_ppu_model.py
     - the expected SSE of the worked example changed to 2,560,001
     - ``AssertionError: 2560000 != 2560001``, exit 1
   * - tests/gen_cases.py --check
     - one line of ``prune/final.hex`` edited, one extra file
     - ``prune/final.hex: differs``, ``workload/extra.hex: not generated``,
       exit 1

``scripts/slvt_share.tcl`` and ``scripts/loop_path.tcl`` have not yet been
seen to fail on a bad input.
