Register port in a cfg reset, and candidate F10
===============================================

Fault
-----

The register port's front end took a request raised in the first two
cfg_clk cycles of a cfg reset. Seen in RTL simulation at core_clk 1.000 ns
and cfg_clk 5.000 ns, with both resets released and the block idle: a write
of 0x12a5fcbf to 0x7b7 (weight word 237, quarter 3) completed, ``cfg_rst_n``
fell at 133.345 ns, ``reg_req`` rose at 133.573 ns with 0x81f57091 on
``reg_wdata``, and the front end took it at the cfg_clk edge at
134.586 ns. ``reg_ack`` never rose, but a read of 0x7b7 after the reset
returned 0x81f57091. A write raised just before the assertion whose pins
changed in the reset was performed at the changed address with the changed
data.

The capture was qualified with the delayed synchronous reset, which rises
only at the second cfg_clk edge after ``cfg_rst_n`` falls. Only ``reg_ack``
was gated at once, by ``live``. In those two edges the request level could
rise and the held direction, address and data loaded whatever the pins
carried. The core's request synchronizer then saw the level long enough to
perform the access.

Fix
---

Commit ``90a0863`` sets the request level only while ``live`` is high, and
``live`` falls with the pin. A synchronous ``busy`` flag takes the request
level's place in the capture condition, so the held registers still load on
a synchronous enable alone and stay frozen while the core may see a
request. Gating the capture itself with ``live`` would have let a reset that
falls just before an edge load part of the held word with the level set. A
request taken before the fall keeps its level until the synchronous reset
clears it, so the release window of a weight write cut by a cfg reset is
unchanged, and ``reset_wait`` still counts 37 cut writes to be dropped, 11
to be performed and 3 inside the window.

The other ports that read inputs in those two edges were read in the RTL.
The sample input, the cost return and the decision output qualify their
transfers with ``live`` at the pins, and the core reset clears what they
hold two edges later. The register bank's own two edges after
``core_rst_n`` falls are allowed by the interface description.

Commit ``b33bdaa`` ends the ``reset_wait`` run with 35 cfg resets of
minimum length: writes to weight word 237, QP_THRESHOLD and ALLOWED[5]
raised early, in the middle and late in each of the first three cfg_clk
cycles, and cut writes to word 89 whose pins change before the first edge.
On the front end of ``0f63a34`` the run stops at its first case::

    BENCH FAIL: write of ed5a0340 to 7b7 raised in cfg_clk cycle 1 of a cfg
    reset, 0.12 ns after cfg_rst_n fell: read of 7b7 gave ed5a0340,
    expected 12a5fcbf (time 34070.870 ns)

With mismatches not stopping the run, 24 of the 35 cases fail there (the
18 writes of the first two cycles and the 6 cut writes raised after the
last edge). On ``90a0863`` all twelve runs pass at 1.000 and 0.952 ns, and
``signoff run --only lock,design,bench,mutants,coverage`` passed on
``b33bdaa`` with the same four surviving mutants as before.

ECO route
---------

F9's ECO route had ended its 20 passes with 7 shorts. Commit ``f71384d``
lets the stage take up the nets that the router's report names and route
them again, up to three sessions. It was tried only on the flow's own gcd
design (one pass, 9 violations, clean on the next session). In F10 the
first session ended clean, so the new path did not run on this design.

Candidate F10
-------------

F10 was built from a clean clone of ``90a0863`` into an empty build folder
(``make route``, 952 ps). The clone was then moved to ``b33bdaa``, which
changes the bench, the documents and the ECO stage, and ``make views`` ran
the ECO stage and everything after it. Its Liberty views were committed as
``5f83054`` (the LEF abstract is byte-identical to release 1.0's), and
``make signoff`` of ``5f83054`` ran on the same build. The content stamps
showed no input of synthesis to detailed route changed between the two
commits, so no stage before the ECO was redone.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - standard-cell area (um2)
     - note
   * - placement
     - +19.4
     - -0.1 (ideal clocks)
     - 9,144
     - global placement overflow 0.193
   * - clock tree
     - +6.1
     - +5.0
     - 9,493
     - 139 ungated walker registers on 19 leaves
   * - global route
     - +0.9
     - +8.7
     - 9,571
     -
   * - detailed route
     - +22.9
     - +1.1
     - 9,571
     - 18,284, 2,193, 1,092, 23, 0 violations, 58 minutes on 12 threads,
       peak 31.1 GB
   * - ECO
     - +22.9
     - +5.0
     - 9,572
     - 13 hold buffers for 14 endpoints, 28 nets routed again, 11 then 0
       violations in one session

Both sign-off runs of F10 passed every check they reached (lock, rebuilt,
placement, size, design, structure, grid, crossings, equiv, lvs, macros,
electrical, parasitics, slack, corners, coverage, bench, exceptions,
constrained, clocks, sdc, routing, power, ir, gatesim and drc). They were
stopped during the mutant check, once the project's clock-tree check had
failed (below), to free memory for the next ECO run. Their figures were
not recorded.

Clock-path slew on the walker's leaves
--------------------------------------

``make signoff`` of ``5f83054`` on this build failed the project's own
clock-tree check in both modes, at both periods::

    clock_tree func slow: core_clk 350.0 / 395.5 / 443.1 ps skew 93.1 ps,
      ... worst slew 83.7 ps at clkbuf_loop_leaf_0/A (limit 80), 5 over
    clock_tree func typical: core_clk 264.3 / 296.5 / 329.4 ps skew 65.1 ps,
      ... worst slew 68.1 ps at clkbuf_loop_leaf_0/A (limit 60), 10 over

Every pin over the limit is the input of one of the walker's register
leaves. The clock tree stage hangs all of them on one BUFx12
(``clkbuf_loop_regs_1``) at the registers' centroid. F8 had 11 such leaves
and read 48.6 ps there. With at most 16 registers a leaf (commit
``2c569d9``, for the fanout limit) F10 has 19, and the net's load pushed
its slew over both limits. No other clock pin read more than 51.0 ps at SS.

The clock tree stage itself is left as it is, so that the layout up to the
routed database stays F10's. Commit ``86f39a4`` lets the ECO stage read the
load slew of every clock net driven by a BUFx12 or BUFx16f on the routed
parasitics and size the driver up until its loads read 68 ps or less at
SS, because TT reads about 0.8 of SS on this tree. On F10's routed
database it found only that net::

    clock net clkbuf_loop_regs_1_net: loads at 83.7 ps at SS
    ECO: clkbuf_loop_regs_1 is BUFx24_ASAP7_75t_L, loads at 65.3 ps at SS

The ECO stage and everything after it were run again from F10's routed
database, in a copy of its build folder, as F10b.

The ECO of F10b added the same 13 hold buffers as F10's (14 endpoints at
FF), found no setup miss, took up 30 nets and routed them in one session
(15 violations after the first pass, then none, 29 minutes, peak 32.0 GB).
The final database reads +23.0 ps of setup at SS and +5.0 ps of hold at FF
by the flow's extraction, against +22.9 and +5.0 ps in F10.

Sign-off of F10b
----------------

The Liberty views of F10b were committed as ``ca08eb2``, and
``make signoff`` of that commit ran on the copied build. The content
stamps redid nothing, since the ECO stage had already been run with the
same script. Both sign-off runs passed::

    SIGNOFF PASS calvia_ppu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS calvia_ppu_1050: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check passed: scan shift through all 16 chains (8,509
flops), four-state simulation, SLVT share, utilization, the floorplan
check, and the loop path and clock tree at both periods.

.. list-table::
   :header-rows: 1

   * - figure
     - F10 (own checks)
     - F10b, 1.0 GHz
     - F10b, 1,050 MHz
   * - setup at SS (sign-off)
     - not recorded
     - +71.0 ps
     - +23.0 ps
   * - hold at FF (sign-off)
     - not recorded
     - +1.9 ps
     - +1.9 ps
   * - loop slack at SS
     - +25.0 ps at 952 ps
     - +73.0 ps
     - +25.0 ps
   * - clock-path slew, SS / TT / FF
     - 83.7 / 68.1 / 61.8 ps
     - 62.2 / 54.7 / 52.4 ps
     - same layout
   * - core_clk skew at the registers, SS
     - 93.1 ps
     - 86.9 ps
     - same layout
   * - register clock-pin slew at TT
     - not recorded
     - 36.1 ps
     - 36.1 ps
   * - port registers from the mean arrival
     - not recorded
     - 32.6 ps (limit 50)
     - 32.6 ps (limit 47.6)
   * - power, IR drop (estimates)
     - not recorded
     - 47.8 mW, 0.71%
     - 49.1 mW, 0.75%

The worst IR drop now lies at the BUFx24 itself (4.98 mV on VDD at
1.0 GHz). Sign-off reads hold 3.1 ps worse than the flow's extraction
(+1.9 against +5.0 ps at FF), within the 5 ps that the ECO keeps.

Not run
-------

A ``make signoff`` of the release commit from an empty build folder was
not run, nor ``make release``. F10b's stages up to detailed routing were
built at ``90a0863`` and reused. The clock tree stage still hangs the
walker's register leaves on one buffer, and the ECO stage sizes it; a
tree stage that splits that net would change the layout from the clock
tree on and was not tried. The DRC deck ran on its sample of 106 of 529
windows.
