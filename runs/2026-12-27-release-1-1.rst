Release run of release 1.1 (F11)
================================

F11 is ``make signoff`` of commit ``22e4e99`` from a clean clone with an
empty build folder, followed by ``make release`` on the same build. The
commit carries the RTL of ``90a0863``, the flow of F10b (the ECO stage that
sizes up a clock buffer over the clock-path slew target, ``86f39a4``) and
F10b's Liberty views (``ca08eb2``), and nothing is pending in it.
``make release`` was first started once the views were built, beside the
sign-off runs of ``make signoff``, at a lower priority (``nice -n 10``),
so that four sign-off runs shared the host's 47 GB.

``make signoff`` exited with 1::

    SIGNOFF PASS calvia_ppu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL calvia_ppu_1050 (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record
    make signoff: failed: signoff:calvia_ppu_1050

The 1,050 MHz run's routing check lost one of its router sessions::

    ERROR routing      5 of 6 items passed, 1743 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 72 STEP 3042 ;; see .../signoff/calvia_ppu_1050/routing/tile21.log

and the kernel's log names the process::

    Out of memory: Killed process 21472 (openroad.bin) total-vm:8524348kB, anon-rss:8045352kB

A minute before, the host had 4 GB left, and the release runs' processes
held 16.8 GB. The release runs were stopped then and started again
(``make release SIGNOFF_GRADE_THREADS=4``) once both ``make signoff`` runs
had ended their routing checks. Every other check
of the 1,050 MHz run passed, and so did every project check of
``make signoff``, with the same figures as in F10b (their logs equal
F10b's but for paths): scan shift through all 16 chains (8,509 flops),
four-state simulation, SLVT share (7.4%), utilization (53.3% of the L),
the floorplan check, the loop path (+25.0 ps at 952 ps, +73.0 ps at
1,000 ps) and the clock tree in both modes at SS, TT and FF at both
periods (worst slew 62.2, 54.7 and 52.4 ps, core_clk skew 86.9 ps at SS).
The two sign-off runs wrote the same figures as F10b's, so
runs/signoff.csv is unchanged.

``make release``, started the second time at 4 threads a run, ended in
93 minutes::

    SIGNOFF PASS calvia_ppu: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS calvia_ppu_1050: 30 passed; not applicable: frozen, antenna, levels, faults

Its 1,050 MHz run passed the routing check (6 of 6 items) with every other
check, on the same build as ``make signoff``, and the record check of each
run passed (17 of 17 items) against runs/signoff.csv.

Same layout as F10b
-------------------

Every log of F11 up to detailed routing equals F10's once times, memory
figures and paths are taken out. The synthesized netlist differs from
F10's only in the clone's path in its source attributes. The databases of
the floorplan, the grid, the scan flops, global placement, stitching,
placement and the tree are byte-identical to F10's; the global-route
database differs in 48 bytes (at the first place read, four entries of
one list stand in another order; the others were not read); the routed
database is byte-identical to F10's. The ECO stage read the same slew on
the walker's register leaves and made the same change::

    routed: setup 22.9 ps at SS, hold 1.1 ps at FF
    clock net clkbuf_loop_regs_1_net: loads at 83.7 ps at SS
    ECO: clkbuf_loop_regs_1 is BUFx24_ASAP7_75t_L, loads at 65.3 ps at SS
    [INFO RSZ-0032] Inserted 13 hold buffers.
    ECO: 30 nets to route again
    ECO: route session 1 left 0 violations

F11's ECO and final databases are byte-identical to F10b's, and its GDS
differs from F10b's only in the dates of the library and structure
records (read record by record with a short Python script outside the
project). The LEF abstract and the three Liberty views that F11 built
equal the committed ones byte for byte, so the sign-off runs' ``rebuilt``
check compared F10b's committed views with views of the same layout.

Stage times
-----------

This host spent 15 h 07 min of processor time in the detailed router for
the same work that took 10 h 18 min in F10.

.. list-table::
   :header-rows: 1

   * - stage
     - F11 (minutes)
     - F10 (minutes)
   * - synthesis
     - 7
     - 5
   * - floorplan, grid, scan flops, global placement, stitching, placement
     - 23
     - 20
   * - tree
     - 16
     - 14
   * - global route
     - 35
     - 32
   * - detailed route (12 threads)
     - 91 (85 in the router; peak 31.5 GB)
     - 63 (58 in the router; peak 31.1 GB)
   * - ECO (12 threads)
     - 34 (24 in the router; peak 32.5 GB)
     - F10b: 29 in the router (peak 32.0 GB)
   * - final, GDS and views
     - 19
     - not comparable (F10 built them in a second ``make``)
   * - checks and sign-off runs
     - 65 (the release runs beside them for 44 of those)
     - F10b: 80
   * - ``make release`` (4 threads a run, started again after ``make
       signoff``'s routing checks)
     - 93, 15 of them beside ``make signoff``
     - F7: 48, beside the sign-off run

Figures
-------

Every figure of F11's sign-off runs and project checks equals F10b's, so
the table in runs/2026-12-27-register-port.rst (Sign-off of F10b) stands
for F11: setup +71.0 ps at 1,000 ps and +23.0 ps at 952 ps at SS, hold
+1.9 ps at FF, power 47.8 and 49.1 mW and 15 figures a grade in
runs/signoff.csv.

What was not run or only sampled
--------------------------------

- The DRC deck ran on its sample of 106 of the die's 529 windows, in every
  run. The whole die was not checked.
- The kit has no antenna rules and no LVS deck. Sign-off's LVS traced the
  GDS's metal and vias to the cells' pins and extracted no device, and took
  the SRAMs as their LEF pins.
- Power and IR drop rest on the SRAM's typical-only model and 3 mW for
  each SRAM, so both are estimates. Paths that touch the SRAMs are
  estimates for the same reason.
- Equivalence and gate-level comparison hold ``scan_en`` and ``scan_mode``
  low. The scan chains are checked by the project's shift simulation.
- Four mutants that change no output survive (tb/README.rst).
- The ECO stage's route retry, which takes up the nets named in the
  router's report, did not run: the ECO's only route session ended clean.
