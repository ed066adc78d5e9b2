Timing ECO on the routed layout (L, F4)
=======================================

F4 is one ``make signoff`` from a clean clone of commit ``d3c1eaf`` (RTL of
``6ac5bd8``, unchanged), with the stages at 8 threads and detailed routing
and the ECO at 12. It ran every stage and every check without a stop, in
3 h 41 min. Its only sign-off failures were pending rows for misses that it
had closed and the committed views, which were F2's. Commit ``328b836``
commits F4's views and removes those rows, and changes no stage input, so
``make signoff`` of it in the same clone found every stage up to date and
ran the project checks and the sign-off run again.

Changes from F2
---------------

- Clock tree: each SRAM's last clock repeater stands in the channel in
  front of its pin, and the copies of the branch buffers sit a third of the
  way to their groups (both from the F2 record).
- Global route: slew repaired 20% short of the limit instead of 10%. The
  hold margin stays at 10 ps. A margin of 16 ps took 3,005 hold buffers at
  global routing in the run after F2, against 640.
- ECO stage: hold is repaired below 5 ps at FF, since F2's own extraction
  read its hold 2.4 ps better than sign-off did. The root clock nets lose
  the tree builder's double-spacing rule before the ECO's route, and the
  router stops after 20 passes at most.

The first route of F2 had left the root nets clean under that rule, but a
router session that starts from routed wires checked the supply rails
against it and found 571 spacing markers (F2 record). Without the rule the
routed wires are checked at the normal spacing, which they keep.

Scratch run L
-------------

Run L is the new ECO stage on F2's routed database and SPEF (6 threads),
followed by the final stage and ``signoff run --only slack``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - routed, flow extraction
     - setup +5.3 ps at SS, hold +0.6 ps at FF
   * - repair
     - 9 hold endpoints below 5 ps; 7 cells legalized, 14 nets routed again
   * - ECO route
     - 11 violations after the first pass, 0 after the second; 43.5 min,
       peak 29.5 GB
   * - final stage, flow extraction
     - setup +5.3 ps, hold +4.4 ps
   * - sign-off slack
     - setup +5.3 ps, hold +3.0 ps (F2: -1.8 ps)

The stage was committed as it ran in L.

Stages of F4
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - placement
     - +20.2
     - -0.1
     - 223 hold buffers
   * - clock tree
     - +10.6
     - +5.0
     - -80.7 and -66.4 before repair; 1,149 hold buffers
   * - global route
     - +8.1
     - +9.7
     - 635 hold buffers; standard-cell area 9,662 um2
   * - detailed route
     - -6.7
     - -0.0
     - 19,005, 2,354, 1,295, 28, 5, 5, 0 violations; 88.5 min, peak 32.6 GB
   * - ECO
     - +6.2
     - +5.3
     - 2 cells resized, 4 hold buffers, 11 nets; 23, 1, 1, 0 violations in 25 min
   * - sign-off
     - +6.2
     - +4.0
     - 

Setup lost 14.8 ps from global routing to the routed extraction, against
2.5 ps in F2. The worst endpoint was ``u_regbank.rdata_hold[29]``, on the
register-read path from ``cfg_clk``'s held address, which the constraints
bound to 1 ns by ``set_max_delay``. A report of that path on the routing
stage's database and SPEF (scratch run P) shows most of the loss in two
buffered address-decode nets::

     87   70.9   65.4   48.7  372.0 v place7513/Y (BUFx10_ASAP7_75t_L)
                222.7   72.4  444.5 v place7512/A (BUFx6f_ASAP7_75t_SL)
     77   57.0   95.2   59.0  503.4 v place7512/Y (BUFx6f_ASAP7_75t_SL)
                201.0   62.7  566.2 v _123605_/B (AND2x2_ASAP7_75t_R)
     ...
                              -6.7   slack (VIOLATED)

The same start and end read +15.4 ps on global-route parasitics. The ECO
met the path by resizing one cell and swapping another's threshold
voltage. Splitting those nets further was not tried. The
worst hold after the ECO read +5.3 ps in the flow and +4.0 ps in
sign-off, where it is on the ``smp_qp[3]`` input.

Stage times: synthesis 4 min, floorplan to global route 39 min, detailed
route 95 min, ECO 31 min, final, GDS and views 12 min, checks and sign-off
40 min.

Clock tree on the routed layout
-------------------------------

From ``scripts/clock_tree.tcl`` on F4's final database with its extracted
SPEF (``func``; ``shift`` reads the same):

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk registers, min / mean / max (ps)
     - skew (ps)
     - worst slew (ps)
     - pins over
   * - SS
     - 322.6 / 362.5 / 410.9
     - 88.3
     - 61.7 (``clkbuf_3_0_0_core_clk_regs/A``)
     - 0 over 80 ps
   * - TT
     - 242.3 / 271.4 / 309.2
     - 66.8
     - 56.1 (``u_aggregate.u_level32.gradient[79]`` clock pin)
     - 0 over 60 ps
   * - FF
     - 196.9 / 220.0 / 254.9
     - 58.0
     - 55.5 (same pin)
     - 0 over 80 ps

F2 read 77.4, 71.7 and 68.8 ps, with ten pins over 60 ps at TT. cfg_clk's
skew is 6 to 7 ps at every corner.

Sign-off
--------

``make signoff`` ended::

    SIGNOFF FAIL calvia_ppu (not signed off): 26 passed; failed: slack, electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record
    fail pending/*: nothing fails under the pending row calvia_ppu:slack: remove the row
    fail pending/*: nothing fails under the pending row calvia_ppu:electrical: remove the row
    fail views/calvia_ppu_ss.lib: 869 entries differ from build/calvia_ppu/views/calvia_ppu_ss.lib

and every project check passed: scan shift (16 chains, 8,508 flops),
four-state, loop path (+7.9 ps), SLVT share (7.3%), utilization (53.5%),
clock tree in both modes at SS, TT and FF, and the floorplan check. The
figures: setup +6.2 ps, hold +4.0 ps, port registers within 44.1 ps of the
mean arrival, register clock pins at most 56.1 ps at TT, power 47.5 mW, IR
drop 0.47%, 60,735 logic cells, 0 router violations, no judged DRC marker
in 106 of 529 windows (87,344 markers in rules that stock blocks break too).

The rows for slack, electrical and clock slew were removed and F4's
Liberty views committed (the LEF abstract was unchanged). ``make signoff``
of commit ``328b836`` in the same clone, with every stage up to date,
ended::

    SIGNOFF PASS calvia_ppu: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the project checks passed again with the same figures. The worst
paths in sign-off::

    setup/func/SS: 0.006172 ns (at least 0), u_walker.next_node_q[0]$_SDFFE_PP1P_/QN to u_walker.u_decision_buffer.dec_beat[23]$_SDFFE_PP0P_/D
    hold/func/FF: 0.004026 ns (at least 0), smp_qp[3] to u_sample_input.ctu_qp[3]$_DFFE_PP_/D runs/signoff.csv
is that run's record.

What was not run
----------------

The DRC deck ran on its default sample of 106 windows, not on the whole
die. The path into ``u_regbank.rdata_hold[29]`` was read on the routed
database only at SS, and the global-route figure comes from a fresh global
route of F4's global-route database.
