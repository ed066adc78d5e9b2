Runs
====

One row per run that decided something. Setup and hold are the worst slack
at SS and FF; before clock tree synthesis they are taken with ideal clocks
and estimated wire parasitics, after it with propagated clocks. Area is the
standard-cell area without the SRAMs (9,831 um2 for all seven), with taps
after placement. The overflow is the global placer's final density
overflow. The records below the table give the tool lines, the cause and
the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - S1
     - ``4c494c3``
     - synthesis
     -
     -
     -
     -
     -
     - 8,469
   * - P1
     - ``4c494c3``
     - placement
     - +18.6
     - 0
     - -0.4
     - 0.19 (global placement)
     - not run
     - 9,251

   * - P2
     - ``4c494c3``
     - placement
     - +19.8
     - 0
     - -0.1
     - not recorded
     - not run
     - 9,254

   * - F1
     - ``6ac5bd8`` (frozen)
     - clock tree
     - +9.5
     - 0
     - -0.1
     -
     - not run
     - 9,566
   * - F1
     - ``6ac5bd8`` (frozen)
     - global route
     - +0.6
     - 0
     - +5.0
     - no congestion report written
     - 19,156 after the first detailed-route pass
     - 9,574
   * - F1
     - ``6ac5bd8`` (frozen)
     - routed (two router passes), sign-off
     - -0.1
     - -0.1
     - -3.9
     -
     - 2,426 router violations
     - 9,574

   * - F2
     - ``6ac5bd8`` (frozen)
     - clock tree
     - +10.1
     - 0
     - +4.2
     -
     - not run
     - 9,601
   * - F2
     - ``6ac5bd8`` (frozen)
     - global route
     - +7.8
     - 0
     - +9.8
     - no congestion report written
     - 18,840 after the first detailed-route pass
     - 9,651
   * - F2
     - ``6ac5bd8`` (frozen)
     - routed, ECO, sign-off
     - +5.3
     - 0
     - -1.8
     -
     - 0 router violations; no judged DRC marker
     - 9,651
   * - L
     - ``6ac5bd8`` (frozen)
     - ECO on F2's routed database, sign-off slack
     - +5.3
     - 0
     - +3.0
     -
     - 0 router violations after the ECO
     - 9,652
   * - F4
     - ``6ac5bd8`` (frozen)
     - clock tree
     - +10.6
     - 0
     - +5.0
     -
     - not run
     - 9,608
   * - F4
     - ``6ac5bd8`` (frozen)
     - global route
     - +8.1
     - 0
     - +9.7
     - no congestion report written
     - 19,005 after the first detailed-route pass
     - 9,662
   * - F4
     - ``6ac5bd8`` (frozen)
     - routed, ECO, sign-off
     - +6.2
     - 0
     - +4.0
     -
     - 0 router violations; no judged DRC marker
     - 9,662
   * - Q1
     - ``6ac5bd8`` (frozen)
     - global route, fanout limit (from F4's scan database)
     - +7.3
     - 0
     - +9.5
     - no congestion report written
     - not run
     - 9,494
   * - Q2
     - ``6ac5bd8`` (frozen)
     - global route, and early clock gates
     - +7.5
     - 0
     - +9.5
     - no congestion report written
     - not run
     - 9,491
   * - Q3
     - ``6ac5bd8`` (frozen)
     - global route, and nets of ten clock buffers split
     - +7.3
     - 0
     - +9.5
     - no congestion report written
     - not run
     - 9,489
   * - Q4
     - ``6ac5bd8`` (frozen)
     - global route, and one copy at a clock gate's output
     - +7.7
     - 0
     - +8.4
     - no congestion report written
     - not run
     - 9,490
   * - F5
     - ``6ac5bd8`` (frozen)
     - clock tree (make signoff of ``62f7d3f``)
     - +10.0
     - 0
     - +5.0
     - 
     - not run
     - 9,432
   * - F5
     - ``6ac5bd8`` (frozen)
     - global route
     - +7.7
     - 0
     - +8.4
     - no congestion report written
     - 18,686 after the first detailed-route pass
     - 9,490
   * - F5
     - ``6ac5bd8`` (frozen)
     - routed, ECO, sign-off
     - +5.9
     - 0
     - +5.1
     - 
     - 0 router violations; no judged DRC marker
     - 9,346 (final)
   * - Q5
     - ``6ac5bd8`` (frozen)
     - clock tree, nets split in passes (from F5's placed database)
     - +10.1
     - 0
     - +5.0
     -
     - not run
     - 9,426
   * - Q5
     - ``6ac5bd8`` (frozen)
     - global route
     - +7.1
     - 0
     - +9.5
     - no congestion report written
     - 18,603 after the first detailed-route pass (F6)
     - 9,487
   * - F6
     - ``6ac5bd8`` (frozen)
     - routed, ECO, sign-off (make signoff of ``7d94288`` from Q5's global route)
     - +1.7
     - 0
     - +6.7
     -
     - 0 router violations; no judged DRC marker
     - 9,343 (final)
   * - F7
     - ``6ac5bd8`` (frozen)
     - clock tree (make signoff of ``7daa54a``, clean; equal to Q5)
     - +10.1
     - 0
     - +5.0
     -
     - not run
     - 9,426
   * - F7
     - ``6ac5bd8`` (frozen)
     - global route (equal to Q5)
     - +7.1
     - 0
     - +9.5
     - no congestion report written
     - 18,603 after the first detailed-route pass
     - 9,487
   * - F7
     - ``6ac5bd8`` (frozen)
     - routed, ECO, sign-off, release (equal to F6)
     - +1.7
     - 0
     - +6.7
     -
     - 0 router violations; no judged DRC marker
     - 9,343 (final)
   * - T1
     - ``6ac5bd8`` (frozen)
     - F7's placed, global-routed and final databases timed at 952 ps
     - -27.6, -44.7, -46.3
     - -1,769, -9,539, -3,518
     -
     -
     -
     -
   * - Q6
     - ``6ac5bd8`` (frozen)
     - placement at 952 ps (flow of ``2f16897``)
     - +20.2
     - 0
     - +0.1
     - 0.195 (global placement)
     - not run
     - 9,166
   * - Q6
     - ``6ac5bd8`` (frozen)
     - clock tree with the loop buffer
     - +10.0
     - 0
     - +5.0
     -
     - not run
     - 9,472
   * - Q6
     - ``6ac5bd8`` (frozen)
     - global route
     - +6.1
     - 0
     - +9.8
     - no congestion report written
     - not run
     - 9,540
   * - Q7
     - ``6ac5bd8`` (frozen)
     - global placement with a walker region: stopped (RSZ-2008, GPL-0305)
     -
     -
     -
     -
     - not run
     -
   * - Q8
     - ``6ac5bd8`` (frozen)
     - placement with timing weights up to 4, stopped
     - +19.9
     - 0
     - -0.0
     -
     - not run
     -
   * - F8
     - ``6ac5bd8`` (frozen)
     - routed, ECO, sign-off at both grades (make signoff of ``2f16897``
       from Q6's global route); electrical and rebuilt failed
     - +12.3 (952 ps), +60.3 (1,000 ps)
     - 0
     - +4.7
     -
     - 0 router violations; no judged DRC marker
     - 9,396 (final)
   * - F9
     - ``6ac5bd8`` (frozen)
     - routed and ECO (make signoff of ``2c569d9`` from Q6's placement,
       continued with ``7afaccf``); ECO route ended with 7 shorts
     - +15.9
     - 0
     - +4.5
     -
     - 7 shorts after the ECO's 20 passes
     -
   * - F10
     - ``90a0863``
     - placement
     - +19.4
     - 0
     - -0.1
     - 0.193 (global placement)
     - not run
     - 9,144
   * - F10
     - ``90a0863``
     - clock tree
     - +6.1
     - 0
     - +5.0
     -
     - not run
     - 9,493
   * - F10
     - ``90a0863``
     - global route
     - +0.9
     - 0
     - +8.7
     - no congestion report written
     - not run
     - 9,571
   * - F10
     - ``90a0863``
     - routed, ECO, sign-off at both grades (make signoff of ``5f83054``);
       own clock-tree check failed, sign-off runs stopped in mutants
     - +22.9 (final, flow extraction)
     - 0
     - +5.0
     -
     - 0 router violations; no judged DRC marker
     - 9,572 (final)
   * - F10b
     - ``90a0863``
     - F10's routed database, ECO with clock-buffer sizing, sign-off at
       both grades (make signoff of ``ca08eb2``)
     - +23.0 (952 ps), +71.0 (1,000 ps)
     - 0
     - +1.9
     -
     - 0 router violations; no judged DRC marker
     - 9,572 (final)
   * - F11
     - ``90a0863``
     - release run: make signoff of ``22e4e99`` from a clean clone and an
       empty build folder (PASS at 1.0 GHz; at 1,050 MHz the routing check
       lost a router session to the kernel for lack of memory), then make
       release (SIGNOFF PASS, 30 passed, at both grades); routed, ECO and
       final databases byte-identical to F10's and F10b's
     - +23.0 (952 ps), +71.0 (1,000 ps)
     - 0
     - +1.9
     - 0.193 (global placement)
     - 0 router violations; no judged DRC marker
     - 9,572 (final)

Records: `release run of release 1.1 <2026-12-27-release-1-1.rst>`_ (F11),
`register port in a cfg reset, and candidate F10
<2026-12-27-register-port.rst>`_ (F10, F10b),
`speed grade 1,050 MHz <2026-12-26-speed-grade.rst>`_ (T1, Q6 to Q8, F8, F9),
`release run <2026-12-26-release.rst>`_ (F7),
`clock nets split in passes, and the release candidate
<2026-12-26-release-candidate.rst>`_ (Q5, F6, F7),
`closure on a clean run of the tip <2026-12-25-closure.rst>`_
(Q1 to Q4, F5), `timing ECO on the routed layout <2026-12-25-timing-eco.rst>`_ (L, F4),
`frozen outline, full route and timing ECO <2026-12-25-frozen-outline.rst>`_ (F2),
`first full pass <2026-12-25-first-full-pass.rst>`_ (F1),
`first synthesis and placement <2026-12-24-first-placement.rst>`_
(S1, P1, P2).
