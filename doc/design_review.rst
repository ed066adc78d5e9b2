Calvia-PPU design review
========================

The plan was reviewed against the requirements before design work. Each
finding below came with a concrete failing case. The plan was fixed, and the
specification (Calvia-PPU specification) carries each fix. A second reading
of the plan added findings S1 to S3, which were also confirmed against the
plan and fixed in the specification. The plan for the 1,050 MHz grade on
the same layout was reviewed the same way, against the released files and
both sets of limits, and gave findings G1 to G5.

The last column names the test, check or run that covers the finding. Runs
of the top-level testbench are named by their plusargs (Calvia-PPU
testbench, Running), and the model's self-checks by their test names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The CTU summary needs 53 bits (root cost and 21 QT choices) and the
       decision port carries 45.
     - serious
     - Two summary beats told apart by ``dec_kind``: the root cost, then the
       QT choices in ``dec_data[20:0]``.
     - ``+test=workload``, which compares both summary beats of every CTU
       with the model's
   * - R2
     - A registered ``dec_ready`` high in cycle 10 and low in cycle 11 makes
       the walker drop node 6; the opposite pattern sends a node twice.
     - serious
     - ``dec_ready`` enables only a two-entry output buffer; the walker sees a
       registered count of free entries.
     - ``+test=stalls +seed=3`` (``dec_ready`` low for one cycle after 0 to 7
       transfers, after a full buffer at every burst position and in random
       stretches) and ``+test=stalls +seed=4 +case=prune``
   * - R3
     - A QT-only 16x16 child returns all ones under a cost contract that
       excludes the quad split, so its 32x32 parent is pruned although the
       8x8 split is cheapest.
     - serious
     - The returned cost covers every option in the issued mask except the
       quad split of a node that descends; at 16x16 it includes the 8x8 split.
     - the model self-check ``test_qt_only_sixteen`` and ``+test=prune``
       (a QT-only 16x16 node under a QT-only 32x32 node)
   * - R4
     - A core reset during a register read clears done and the read data
       while the cfg side has already sampled done, so the port acknowledges
       zeros, or repeats the read, depending on phase.
     - serious
     - The core side of the handshake is not cleared by the core reset. The
       core works on for two core_clk edges after the assertion, done does
       not rise later in the reset, and an access not performed by then is
       performed after it.
     - ``+test=reset_transfer`` (each reset and both asserted in every
       core_clk cycle of a weight read and a weight write, at two cfg_clk
       phases)
   * - R5
     - A port flop with a synchronous reset keeps ``smp_ready`` high after an
       asynchronous reset assertion, so the fetch unit counts a beat that is
       dropped; gated registers miss a synchronous reset.
     - serious
     - Every ready, valid and acknowledge output is ANDed with its domain's
       asynchronously cleared synchronizer output; every clock gate's enable
       includes the reset.
     - ``+test=reset_traffic +seed=1`` (core reset inside a walk) and
       ``+test=reset_traffic +seed=2`` (core reset at a random point of the
       first CTUs), and the four-state simulation of the control outputs
       from the reset assertion on (``make four-state``)
   * - R6
     - A clock tree built to 60 ps at TT reads about 87 ps at SS; an SRAM
       clock pin on a BUFx4 leaf reads 81 ps at TT.
     - serious
     - The SDC limits clock-path slew to 80 ps and the tree is built to meet
       it at SS, with a strong leaf buffer for each SRAM clock pin.
     - ``scripts/clock_tree.tcl`` (``make clock-tree``) on the final layout
       in both modes at SS, TT and FF, run by ``make signoff``. In run F6 the
       worst clock-path slew was 66.2 ps at SS, 50.7 ps at TT and 45.7 ps at
       FF, with no pin over the limit (80 ps at SS and FF, 60 ps at TT)
   * - R7
     - The walker, both mask tables and the port registers within 25 um of
       the inner corner reach 60 to 70% local density.
     - serious
     - The mask tables move to the southeast quarter beside the network and
       are read through prefetch registers.
     - ``scripts/corner_density.tcl`` (``make corner-density``) on the
       placed database, 38.9% in run F7 (41.1% in runs P1 and P2)
   * - R8
     - Layer 2's seventeen-operand sum and the input broadcast to 128 gate
       loads do not fit one cycle at SS.
     - serious
     - Layer 2's tree is two stages, each MAC has a multiply stage and an
       accumulate stage, and the input byte is registered beside each group of
       four MACs.
     - the worst paths to the network's registers at SS on the placed
       database of runs P1 (+64.2 ps) and P2 (+65.4 ps), and setup at SS in
       the sign-off run of ``make signoff`` (+1.7 ps worst in run F6)
   * - R9
     - The decide stage needs about 20 cycles a node because of the layer gap
       and the bias and shift words.
     - minor
     - Nodes are taken grouped by class, with the class's biases and shifts in
       registers.
     - ``FIGURE ctu_cycles`` of ``+test=workload`` (at most 2,048)
   * - R10
     - A class that allows {QT, BH, BV} got NS when no output was above zero.
     - minor
     - Fall back to the allowed mask, and to NS only if it is empty.
     - ``+test=classes`` (fallback to ALLOWED and to NS)
   * - R11
     - ``smp_qp[5:0]`` cannot carry a QP of -6.
     - minor
     - ``smp_qp[6:0]`` in two's complement with a signed band threshold.
     - ``+test=classes`` at QP -12 and 63 against a negative QP_THRESHOLD
   * - R12
     - Three children of 0x6000_0000 under a QT-only 64x64 node saturate the
       partial cost and the fourth child was pruned.
     - minor
     - A bound of all ones never prunes, and QT is then chosen.
     - ``+test=prune`` (all-ones bounds with a saturated partial cost) and
       the model self-check ``test_all_ones_bound_never_prunes``
   * - R13
     - Notch pins spread 40 um along each edge put the loop across 80 um.
     - minor
     - Both pin groups within about 20 um of the corner, on two layers each.
     - ``scripts/check_floorplan.py`` (notch pins within 20 um of the
       corner), run by ``make check-floorplan`` in ``make ci`` and by
       ``make check-floorplan-final`` in ``make signoff``, and the loop path
       of ``scripts/loop_path.tcl`` (``make loop-path``)
   * - S1
     - A 64x64 node has bound 1,000; its first 32x32 child has bound 300 and
       children of 100, 100, 50 and 900. The child is pruned with final cost
       300, but a threshold precomputed from the children's sum charges the
       parent 1,150 and prunes its good siblings.
     - serious
     - A pruned node passes its bound upward. Each level also precomputes its
       budget for the case that the level below is pruned, and selects on the
       lower levels' prune outcomes in the same cycle.
     - the model self-check ``test_worked_example``, ``+test=prune``, and the
       loop path of ``scripts/loop_path.tcl`` (``make loop-path``), which
       includes the selection
   * - S2
     - The asynchronously cleared synchronizer output also drove synchronous
       resets and clock-gate enables. A weight write due at edge n with the
       reset falling just before n could drop the SRAM write on one branch
       and still raise done on a slower one.
     - serious
     - The asynchronously cleared output only gates ports. Two more flops give
       the synchronous reset for all other logic, and ports stay gated until it
       ends.
     - ``+test=reset_transfer`` (each reset asserted in every core_clk cycle
       of a weight write), and the crossings check of ``make signoff`` on both
       reset synchronizers, which checks their structure only
   * - S3
     - A cfg reset while a weight write waits on a core reset cleared or
       changed address and data while the core still saw the request, so the
       core could write a wrong address.
     - serious
     - Address, direction and write data are held in front-end registers
       without reset, loaded only when a new request starts with request and
       synchronized done both low.
     - ``+test=reset_transfer`` (both resets in every core_clk cycle of a
       weight write) and ``+test=reset_wait`` (cfg resets at 55 positions
       against a write that waits on a core reset of 120 to 400 cycles)
   * - G1
     - At the 1,050 MHz grade the SDC sets the core scan ports at half the
       core period, 476 ps, while a budget of 0.5 ns in the configuration
       fails the sdc check.
     - serious
     - The functional-mode budget of ``scan_*`` is written as 50% of the
       period (``input_pct`` and ``output_pct``), which follows the period at
       both grades.
     - the sdc check of the early run on the placed database under both
       configurations (in CI), and of the sign-off runs
   * - G2
     - A clean release run of the 952 ps layout alone would find release
       1.0's LEF and Liberty under ``views/``, so the view comparison fails.
     - serious
     - A candidate run builds the layout and its views are committed, then a
       clean ``make signoff`` of exactly that commit is the release run.
     - the ``rebuilt`` check of the release run under both configurations
   * - G3
     - A 1,050 MHz configuration that reused the 1.0 GHz design description
       would run the bench, the gate-level runs and the power workload at
       1.0 ns, and never at 5.25 core periods to a cfg_clk period.
     - serious
     - A design description at 0.952 ns for the faster grade, its bench in
       CI, and the crossing window stated for a ratio that is not whole
       (Calvia-PPU interface, Weight write cut by a cfg reset).
     - the bench under the 1,050 MHz configuration (16 of 16 runs pass at
       0.952 ns, ``+test=reset_wait`` and ``+test=reset_transfer`` among
       them), in CI and at sign-off
   * - G4
     - The lock now holds the 1,050 MHz limits, which commit ``7daa54a``
       lacks, so a sign-off run of that commit fails the lock check.
     - minor
     - The README says what a checkout of that commit reproduces (its layout
       and views) and states a sign-off result only from a run.
     - the README's release section
   * - G5
     - The loop's 62 ps between the derated launch (425.5 ps) and capture
       (363.3 ps) is mostly derate: the nominal arrivals differ by 23 ps, so
       rebalancing the branches alone leaves the loop near -23 ps at 952 ps,
       and a later decision buffer would break the 5% limit on port
       registers.
     - serious
     - The 46 ps are budgeted from the nominal arrivals, the reconvergence
       credit and the unshared clock path, and the walker's clock gates and
       registers get one clock buffer of their own, so that the credit
       covers the clock path down to it.
     - the trial timing at 952 ps (runs record of the speed grade), and the
       loop-path and clocks checks at both grades
