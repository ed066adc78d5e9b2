First full pass (F1)
====================

The RTL of the trial netlist (``rtl/`` as of commit ``6ac5bd8``, unchanged
since) was taken through scan stitching, the clock tree, global and detailed
routing, fill, GDS and the hand-off views, and then through ``signoff run``
in both modes at SS, TT and FF. Synthesis, floorplan, grid and scan swap are
as in the first placement (S1, P2), with the pins now on routing tracks.

Pins on tracks
--------------

The first detailed route (on the P2 floorplan) stopped in its first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net net9642 in worker of routeBox ( 191520 0 ) ( 195510 3990 ).
    Failed to find a path between pin scan_out[11] and source aps:

Global routing had warned ``DRT-0421 Term ... has no pins on routing grid``
and ``DRT-0422 No routing tracks pass through the center of Term ...`` for
most pins at the notch and on the south edge. The floorplan stage placed
each pin at an even spacing along its edge, off the track grid of its layer.
It now centres every pin on the nearest track of its layer
(flow/floorplan.tcl), and the warnings are gone.

Scan chains
-----------

The stitch stage (flow/scan_stitch.tcl) runs after global placement, so
the chains follow the cells' places and placement repairs the shift paths.
Chains 0 to 14 take the core_clk flops in vertical strips of equal count,
west to east like their ports, and chain 15 the 83 cfg_clk flops. Within a
strip the flops of one clock net are kept together in 10 um bands, since a
hop between two branches of the tree needs hold buffers once the tree is
built. Each synchronizer's second stage follows its first stage directly, so
the first stage still drives nothing but the second. From
``reports/scan_chains.rpt``::

    chain  clock     flops   SI wire um port wire um   clock hops
    ...
    14     core_clk     561       1186.3         36.7           12
    15     cfg_clk       83        204.1        251.7            0
    total              8508      22439.2       3669.5          694

Ordering by location alone gave 15.9 mm of SI wire but about 2,830 hops
between clock nets and 2,435 hold buffers after the tree, against 962 with
the bands (scratch runs of the stitch stage on the same placement).

Clock tree
----------

The first tree (stock settings, root buffer at the sinks' centroid) left the
core_clk port's BUFx2 driver with 125 um of wire to the root, and 200 to
212 ps of slew at the root buffer's input at SS. Each clock port now has a
BUFx12 at its pin with repeaters every 35 um along the trunk, and each SRAM
a BUFx12 beside the nearest core_clk leaf buffer with repeaters to its pin.
OpenROAD's ``repair_clock_nets -max_wire_length 40`` over the whole tree was
tried first and left the slews under 80 ps, but its buffers went onto some
branches only and the register skew at SS rose from 83 to 169 ps, so it is
not used.

From ``scripts/clock_tree.tcl`` on the globally routed database (func; shift
gives the same figures), in ps::

    clock_tree func slow: core_clk 361.2 / 416.0 / 465.5 ps skew 104.4 ps, cfg_clk 128.8 / 134.1 / 138.4 ps skew 9.6 ps, worst slew 117.6 ps at u_w.rdata[14]$_DFFE_PP_/CLK (limit 80), 82 over, 0 missing, 0 not built: FAIL
    clock_tree func typical: core_clk 271.5 / 311.0 / 346.2 ps skew 74.8 ps, ... worst slew 111.5 ps at u_w.rdata[14]$_DFFE_PP_/CLK (limit 60), 95 over, ...: FAIL
    clock_tree func fast: core_clk 220.3 / 251.1 / 279.6 ps skew 59.2 ps, ... worst slew 111.1 ps at u_w.rdata[14]$_DFFE_PP_/CLK (limit 80), 36 over, ...: FAIL

Most pins over the limit are inputs of leaf buffers (up to 117.0 ps at SS
on ``clkbuf_leaf_57_core_clk_regs/A``). The builder stops splitting a region
once it holds 15 clusters or fewer, so one branch buffer drives up to 15
leaf buffers over 75 to 150 um. The SRAM clock pins (58.6 ps at most) and
the clock gates (72.3 ps) are within 80 ps at SS. With placement estimates
on the clock-tree database the same tree read 31 pins over at SS, so the
global-route parasitics add 10 to 20 ps on the long branch wires.

Two changes were tried on scratch copies of the clock-tree stage and not
kept: clusters of 8 within 30 um (11 pins over at SS with placement
estimates, skew 99 ps), and the same with each clock net wider than 75 um
split between its buffer and a copy of it (6 over, but one register clock
pin at 88.9 ps and skew 100 ps). ``-balance_levels`` is obsolete in this
OpenROAD (``CTS-0132``) and did nothing; ``-sink_clustering_levels 2`` gave
the same tree as without it. The register skew of about 80 to 104 ps comes
from the clock gates: the free registers' branch reaches its leaves 50 to
150 ps before the gated branches.

Timing through the stages
-------------------------

Worst slack from the stage reports (``reports/*_slack.rpt``), in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup
     - FF hold
     - hold buffers added
     - cells and taps (um2)
   * - placement, ideal clocks
     - +17.9
     - -0.1
     - 183
     - 9,250
   * - clock tree, repaired
     - +9.5
     - -0.1
     - 1,166
     - 9,566
   * - global route, repaired
     - +0.6
     - +5.0
     - 74
     - 9,574

Stitching raised the hold buffers after the tree from 436 (the same stage
on the unstitched netlist) to 1,166. The worst setup paths after global
routing are in the walker, from ``u_walker.next_node_q`` to
``u_walker.next_mask_q`` (+0.6 ps), then the feature lanes and the
sibling-cost loop (``u_walker.u_cost_input.taken_value`` to
``u_walker.u_decision_buffer.dec_beat``, +5.3 ps). The walker path is 26
SLVT levels long, and its launch register is clocked 86 ps after its capture
register; in a first global route on the unstitched netlist it missed by
5.1 ps. SLVT cells are 7.5% of 67,981 (scripts/slvt_share.tcl).

Detailed route
--------------

The first pass of the detailed router took 34 minutes on 8 threads and
left 19,156 violations at a peak of 28 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     98      0     65      0      4      0      5
    EOL                  0   1164      0    166      0     32      0      2      0      5      0
    Metal Spacing       48    497      0   1045      0     65      0     27      0      5      0
    Recheck             12   3489      0   1838      0    369      0     52      0      8      0
    Short                0   1777     65    352     11     46     18     61      2     24      1
    eolKeepOut           0   7050      0    577      0    152      0      9      0     15      0

Wire is 129 mm on M2, 194 mm on M3, 65 mm on M4 and 70 mm above. The
layout picture after global routing shows why: global placement packs the
cells to its 0.60 target density in clusters with empty rows between, while
the L holds 51% on average, so M2 is crowded inside the clusters. The next
pass places at a lower target density.

The router then brought the count down to 2,426 after its second pass,
below 1,700 in its third and 759 early in its fourth, and was at 16 in the
fourth guides-tiles pass when the stage hit the two-hour time-out of
``flow/run_stage.sh`` (status 124). Nothing of that route was saved. The
route stage now has six hours (Makefile), and
``DETAIL_ROUTE_END_ITERATION`` can end the router early.

To reach sign-off within the session, F1 was routed again from the same
global route with ``DETAIL_ROUTE_END_ITERATION=1`` on 14 threads. That runs
the router's first two passes and left 2,426 violations.

A scratch global placement of the same netlist at a target density of 0.52
instead of 0.60 spread the cells evenly over the L (no empty rows between
clusters) for 6 ps more negative slack at global placement (-73.6 against
-67.7 ps). Carried on through stitching, placement, the tree and global
routing in the same scratch folder, it closed better than F1 at every
stage:

.. list-table::
   :header-rows: 1

   * - stage
     - F1, density 0.60
     - scratch, density 0.52
   * - placement, SS setup
     - +17.9
     - +19.0
   * - clock tree, SS setup
     - +9.5
     - +10.5
   * - global route, SS setup / FF hold
     - +0.6 / +5.0
     - +4.8 / +5.0

Its detailed route was not run.

Sign-off
--------

The route of the second attempt (two router passes, 2,426 violations) was
written, extracted and streamed, and ``make signoff`` ran the sign-off
command beside the views and the project's own checks. The sign-off run ended::

    SIGNOFF FAIL calvia_ppu (not signed off): 8 passed; failed: gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

and its lines for the open checks and sdc
(build/calvia_ppu/logs/signoff_run.log)::

    OPEN  slack        35 of 42 items passed, 195 s
            fail setup/func/SS: -0.000105 ns (at least 0), u_walker.u_levels.threshold_q[82]$_SDFFE_PP0P_/QN to u_walker.pending_count_q[2]$_SDFF_PP0_/D; 1 of 17887 endpoints miss
            fail hold/func/FF: -0.00388 ns (at least 0), u_walker.head_node[1]$_SDFF_PP0_/QN to u_walker.u_decision_buffer.skid_beat_q[44]$_SDFFE_PP0P_/SI; 6 of 17882 endpoints miss, by 0.008485 ns in all
    OPEN  clocks       14 of 16 items passed, 579 s
            fail slew/func/TT: 97.674 ps (at most 60), u_w.rdata[14]$_DFFE_PP_/CLK; 9 of 8512 pins over
    OPEN  electrical   11 of 13 items passed, 190 s
            fail slew/func/SS: 3 pins over; worst place9230/A 0.3407 ns (at most 0.32)
    OPEN  routing      4 of 27 items passed, 1318 s
    OPEN  lvs          6 of 7 items passed, 394 s
            fail shorts: 94 shorts: VDD to _000129_ to _000439_ to _002334_, ...
    OPEN  drc          3 of 7 items passed, 1552 s
            fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' ...
            note: the deck ran on 106 of the die's 529 windows; --seed draws others
    FAIL  sdc          19 of 21 items passed, 580 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns

lock, design, bench, coverage, mutants, exceptions and constrained passed.
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, ir, parasitics, corners and record failed only on their
pending rows, which were stale: every item under them passed, and the rows are
removed. The sdc miss came from the scan ports, which the constraints time
in the functional mode too, without a port budget for that mode in the
configuration; with one added (half a period each way, as in shift),
``signoff run --only sdc,rebuilt`` passed both (21 of 21 and 4 of 4).

``make signoff`` itself ended with ``make signoff: failed: clock-tree
check-floorplan-final signoff``. The project's own checks on the final
database, with the extracted SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scripts/scan_shift.py
     - ``SCAN SHIFT PASS: 16 chains, 8508 flops, 1188 shift cycles``
   * - scripts/four_state.sh
     - ``FOUR-STATE PASS``
   * - scripts/loop_path.tcl
     - ``FIGURE loop_slack_ss_ps 16.3``
   * - scripts/slvt_share.tcl
     - 7.5% (5,088 of 67,981), pass
   * - scripts/utilization.tcl
     - 51.3% of the L; S = 218.90 um at 54%
   * - scripts/clock_tree.tcl
     - fail: 22, 51 and 8 pins over at SS, TT and FF, worst 103.5 ps at SS
       on ``u_w.rdata[14]$_DFFE_PP_/CLK``; core_clk 325.0 / 379.9 / 425.5 ps
       at SS, skew 100.5 ps
   * - scripts/check_floorplan.py
     - failed at first (92.4%), because it counted filler and decap into the
       utilization; with them left out it passes at 51.3%

Its figures (runs/signoff.csv): power 47.2 mW at TT with each SRAM at 3 mW
(40.8 mW of it in the SRAMs), static IR drop 0.53% (3.7 mV), clock skew
100.5 ps and port skew 41.3 ps, 455,936 um of signal wire and 2,087 router
markers by the sign-off checker.

Timing closed much closer than global routing predicted for setup (the
final stage's own extraction read +126.8 ps at SS), while hold at FF came
out 3.9 ps short on scan and skid paths in the walker. Both are small
enough for an ECO on a completed route.

Next
----

A full route without an end iteration, at a global placement density of
0.52, an ECO for the last setup and hold endpoints, a clock tree with
shorter branch nets, and the floorplan on the outline at freeze.

Checks seen to fail
-------------------

Each of the project's new checks was run once on an input made to be bad
(in scratch folders, not committed):

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scripts/scan_shift.py
     - final-style netlist with the SI pins of two flops swapped (sed)
     - ``chain 3: 562 flops, FAIL: scan_out[3] is 0 at shift cycle 562 ...
       the output matches a chain of 412 flops``, exit 1
   * - scripts/scan_shift.py
     - one SI pin tied to ``1'b0``
     - chain 12 FAIL, ``the output matches no chain length``
   * - flow/scan_stitch.tcl
     - a flop clocked from ``scan_mode``
     - ``1 scan flops with a clock not traced to core_clk or cfg_clk``
   * - flow/scan_stitch.tcl
     - a synchronizer first stage also driving a NAND input
     - ``FAIL: synchronizer first stage u_regbank.u_req_sync.first_stage$_DFF_P_ feeds _065713_/A``
   * - scripts/four_state.sh
     - RTL copy without the reset of ``ready_q`` in ppu_sample_input
     - ``FOUR-STATE FAIL: smp_ready unknown at 71.500 ns``, exit 1
   * - scripts/clock_tree.tcl
     - place.odb, which has no tree
     - ``8689 over, 0 missing, 2 not built: FAIL``, exit 1
   * - scripts/slvt_share.tcl
     - place.odb with 14,790 RVT cells swapped to SLVT
     - ``SLVT share 30.0% is above 25%``, exit 1
   * - scripts/loop_path.tcl
     - place.odb with the 16 cells of the loop path swapped to slower twins
     - ``loop path misses timing at SS by 351.2 ps``, exit 1
   * - scripts/utilization.tcl
     - place.odb with a square die
     - ``die outline of place_square is not the six-point L``, exit 1
   * - bench ``+test=reset_wait``
     - RTL copy whose held request also loads during a cfg reset
     - ``word 41f: read of 41f gave bad0002b, expected 11050505``
