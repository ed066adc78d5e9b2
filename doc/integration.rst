Calvia-PPU integration
======================

The transcoder top holds eight copies of ``calvia_ppu``, one per encoder
core, each with the core's RDO engine in its notch. The top sees a copy
through its LEF abstract, a Liberty timing model for each corner and its
GDS. The netlist, the parasitics and the constraints of each mode are handed
over as well, for flat checks at the top. The block itself is described in
the specification (Calvia-PPU specification), and its ports, handshakes and
registers in the interface description (Calvia-PPU interface).

Outline and notch
-----------------

The die is a square of side 220.32 um without its northeast quarter
(Calvia-PPU specification, Floorplan). The abstract of run F10b, byte for
byte the same as those of runs F6 and F8, gives the square as its SIZE and
obstructs only the L, as the same two rectangles on every layer that
carries a shape of the block (M1 to M9 and the threshold-voltage implants):

.. list-table::
   :header-rows: 1

   * - rectangle
     - x (um)
     - y (um)
   * - south leg
     - 0 to 220.32
     - 0 to 110.16
   * - northwest quarter
     - 0 to 110.16
     - 110.16 to 220.32

The notch (x and y from 110.16 to 220.32 um) holds no obstruction and no
pin, and Pad is free over the whole block. The block's own database still
carries a placement blockage and obstructions in the notch. A tool that
reads the block's DEF or database instead of the abstract sees the notch
closed.

OpenROAD's placers take a macro's footprint from its obstructions on a layer
of type OVERLAP, and fall back to the bounding box when there are none. The
kit's technology LEF has its OVERLAP layer commented out, so with the stock
files the top's placers keep every cell out of the notch. A top that places
cells there needs a run-time copy of the technology LEF with the OVERLAP
layer restored, and the two rectangles above on OVERLAP in a run-time copy
of the abstract. In a test top with both, built on the abstract of an
earlier placed database (2026-12-25, before the outline was frozen),
detailed_placement left a buffer inside the notch. With the stock files it
moved the buffer to the notch's edge.

Pins
----

Every signal pin is 0.4 um deep at the die edge and as wide as its layer's
minimum width. The pins of a group alternate between two layers. Signals
inside the block use M1 to M7. The table is read from the abstract of run
F10b.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layers
     - position along the edge (um)
   * - ``smp_*``
     - 90
     - west (x = 0)
     - M4, M6
     - y 114.16 to 216.34
   * - ``cost_*``
     - 41
     - notch, facing east (x = 110.16)
     - M4, M6
     - y 111.18 to 124.14
   * - ``dec_*``
     - 49
     - notch, facing north (y = 110.16)
     - M5, M7
     - x 111.18 to 129.18
   * - ``cfg_clk``, ``cfg_rst_n``, ``reg_*``
     - 81
     - south (y = 0)
     - M5, M7
     - x 57.28 to 94.72
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south
     - M5, M7
     - x 99.13 and 103.57
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 34
     - south
     - M5, M7
     - x 149.82 to 193.87

The cost and decision pins face the notch, within 20 um of its corner, so
the RDO engine's 90 nets to the block stay short. The top leaves room in
front of them for that wiring.

Every signal pin is centred on a track of its layer, as the kit's
make_tracks.tcl lays them out, so place_macro puts a copy on the top's track
grid. Copies must be unmirrored (R0). With the kit's track offsets a
mirrored copy can't have its M5 and M7 pins on track at the same time, nor
its M4 and M6 pins. In a test top, place_macro placed the abstract of the
placed database of 2026-12-25 (before the outline was frozen) at
(23.04, 17.28) um in R0 and stopped with MPL-0005 in MY.

Supplies
--------

VDD and VSS leave the block as its M9 straps, which are its supply pins,
20 for each net in the abstract of run F10b. They are 1.6 um wide, 10.8 um
apart for each net, and the two nets alternate 5.4 um apart (the first VSS
strap at x = 4.03 um, the first VDD strap at x = 9.43 um). The straps over
the west half run from y = 2.15 um to 218.17 um, and those over the
southeast quarter up to y = 109.16 um. The block's own grid is in the
specification (Calvia-PPU specification, Power grid).

The abstract obstructs M9 over the L, so the top joins the straps from Pad.
A macro grid over each copy with Pad straps across it and add_pdn_connect
between M9 and Pad does that. In a test top on an abstract from before the
outline was frozen, Pad straps 2 um wide at a 10.8 um pitch got 620 vias
onto the block's straps.

Power and IR drop
~~~~~~~~~~~~~~~~~

The sign-off runs of F10b take the power from the final netlist with its
extracted parasitics at TT in the functional mode, on the activity of the
testbench run ``+test=workload`` over its whole length (six CTUs with
samples always valid and prompt costs, ``cfg_clk`` at 200 MHz). There is one
run for each grade, with the sign-off configuration ``calvia_ppu``
(``core_clk`` at 1.0 GHz, 59.3 us) and ``calvia_ppu_1050`` (``core_clk`` at
1,050 MHz, 58.3 us). Each of the seven SRAMs is taken as active, with
3 mW added to what its Liberty model gives. Glitches are not counted,
because the activity comes from a simulation without cell delays. The IR
drop is the static drop at that power, with each net fed at its 20 M9 pins
as an ideal supply, so the drop in the top's own grid comes on top of it.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz (``calvia_ppu``)
     - 1,050 MHz (``calvia_ppu_1050``)
     - run
   * - power, whole block (estimate)
     - 47.8 mW
     - 49.1 mW
     - F10b
   * - the seven SRAMs (estimate)
     - 40.8 mW, of which 19.8 mW from the SRAM's Liberty model and
       21.0 mW as 3 mW for each
     - 41.7 mW, of which 20.7 mW from the SRAM's Liberty model and
       21.0 mW as 3 mW for each
     - F10b
   * - standard cells
     - 7.1 mW, of which 3.4 mW in the clock network
     - 7.4 mW, of which 3.5 mW in the clock network
     - F10b
   * - static IR drop on VDD (estimate)
     - 0.71% of 0.70 V (4.98 mV)
     - 0.75% of 0.70 V (5.23 mV)
     - F10b
   * - static IR drop on VSS (estimate)
     - 0.64% of 0.70 V (4.50 mV)
     - 0.67% of 0.70 V (4.72 mV)
     - F10b

The SRAM has a typical-only Liberty model, and the 3 mW for each SRAM is
an assumption, so the power and both drops are estimates. The block's limit
on the drop is 3%. At both grades and on both rails the worst point is the
BUFx24 ``clkbuf_loop_regs_1`` that drives the walker's register leaves, at
x = 81.3 um and y = 148.8 um on VDD and 148.5 um on VSS. The Liberty timing
models carry no power.

Clocks and resets
-----------------

The block is delivered in two speed grades with the same layout, views and
pins. They differ only in the ``core_clk`` period that the top must
deliver and may time the block against:

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk``
     - ``cfg_clk``
     - shift mode, both clocks
     - constraints
   * - 1.0 GHz
     - 1.000 ns
     - 5.000 ns
     - 10.000 ns
     - ``calvia_ppu_func.sdc``, ``calvia_ppu_shift.sdc``
   * - 1,050 MHz
     - 0.952 ns
     - 5.000 ns
     - 10.000 ns
     - ``calvia_ppu_1050_func.sdc``, ``calvia_ppu_1050_shift.sdc``

``core_clk`` and ``cfg_clk`` are asynchronous, and each has its own tree
inside the block (Calvia-PPU specification, Clock tree). The layout is
closed at 0.952 ns, so the timing models serve both grades: their arcs
do not depend on the period. The bounds between the clocks and on the
``core_rst_n`` pin are one core period, and the functional-mode scan ports
have half a core period each way, so these follow the grade in its
constraints. The port budgets of the table below are the same at both
grades, so the block keeps 48 ps less of each core cycle at 1,050 MHz.
The Liberty model counts the tree into every arc. Setup and hold are
referred to the clock pin, and clock-to-output includes the latency. Each
clock pin also carries ``min_clock_tree_path`` and ``max_clock_tree_path``,
the earliest and latest arrival at the block's clock sinks. The port budgets below count from the
mean arrival at the block's registers, so the top delivers each clock to the
block's pin about that much ahead of the clock of its own registers next to
the block.

The figures below come from run F10b (routed, extracted). The mean arrival at
the registers is counted from the clock pin, as each timing model's session
prints it. The tree path is the rising edge of ``min_clock_tree_path`` and
``max_clock_tree_path`` in F10b's models, which count the SRAM clock pins
too.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (ps)
     - tree path, min to max (ps)
   * - ``core_clk``
     - SS
     - 386.1
     - 266 to 435
   * - ``core_clk``
     - TT
     - 290.3
     - 203 to 326
   * - ``core_clk``
     - FF
     - 236.0
     - 168 to 265
   * - ``cfg_clk``
     - SS
     - 119.3
     - 114 to 129
   * - ``cfg_clk``
     - TT
     - 90.6
     - 86 to 98
   * - ``cfg_clk``
     - FF
     - 74.9
     - 71 to 81

The block's own clock check (``scripts/clock_tree.tcl``) reads 4 to 9 ps
more for the mean, because it keeps the BUFx2 driver that the block's
constraints put on each clock port (395.4 ps for ``core_clk`` at SS in F10b).
The earliest sinks of ``core_clk`` are SRAM clock pins, so its minimum tree
path rests partly on the SRAM's typical-only model and is an estimate.

Both resets are active low, asserted asynchronously and released through a
synchronizer of their own domain inside the block, so the top may release
them at any time relative to the clocks (Calvia-PPU specification, Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - outputs held low
   * - ``core_rst_n``
     - 16 core_clk cycles
     - ``smp_ready``, ``cost_ready``, ``dec_valid``
   * - ``cfg_rst_n``
     - 4 cfg_clk cycles
     - ``reg_ack``

Both clocks must run while a reset is asserted. Outside a reset, ``cfg_clk``
may stop between register accesses, and ``core_clk`` while STATUS.IDLE is 1
and no register access is in progress. The outputs in the table are
low from the assertion until the domain's synchronous reset has ended. In
scan mode the reset pins act directly, past their synchronizers. The timing
model gives each reset pin a setup arc to its own clock, from the block's
bound of one period of its domain, and no hold arc.

Port budgets
------------

The block was closed against fixed shares of each cycle, counted from the
mean clock arrival at its registers (Calvia-PPU specification, Clocks and
timing budgets). The top must deliver its inputs and take its outputs within
the outside share:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, in and out
     - left for the block
   * - ``smp_*``
     - core_clk
     - 500 ps
     - 500 ps
   * - ``cost_*``, ``dec_*``
     - core_clk
     - 400 ps
     - 600 ps
   * - ``reg_*``
     - cfg_clk
     - 2,250 ps
     - 2,750 ps
   * - ``scan_in``, ``scan_out``, functional mode, chains 0 to 14
     - core_clk
     - 500 ps
     - 500 ps
   * - ``scan_in[15]``, ``scan_out[15]``, functional mode
     - cfg_clk
     - 2,500 ps
     - 2,500 ps
   * - every port, shift mode
     - both
     - 5,000 ps
     - 5,000 ps

Every port is registered next to its pin except ``dec_ready``, which goes
straight to the enables of the decision output buffer. The register port and
both resets cross to their domains through synchronizers inside the block,
so the top needs no relation between ``core_clk`` and ``cfg_clk``.

Scan
----

There are sixteen chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 15
holds the cfg_clk flops and the others the core_clk flops. The scan flops
have only an inverted output, so a chain inverts at every flop, and a chain
with an odd number of flops inverts from its input to its output. In
functional mode the top holds ``scan_en`` and ``scan_mode`` low, and in the
shift mode it holds both high. ``scan_mode`` also routes both reset pins
past their synchronizers.

The chains of run F10b are listed below from its chain report. In F10b,
``make scan-shift`` shifted through every chain of the final netlist with
these lengths and polarities.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each chain
     - input to output
   * - 0 to 9
     - core_clk
     - 562
     - not inverted
   * - 10 to 14
     - core_clk
     - 561
     - inverted
   * - 15
     - cfg_clk
     - 84
     - not inverted

The 16 chains hold 8,509 flops.

The timing model is written with ``scan_en`` free, as in the block's flow, so
that it has the arcs of both modes. In the models of run F10b, ``scan_en``
and ``scan_in`` have setup and hold to their clocks and ``scan_out`` a
clock-to-output arc. ``scan_mode`` is held low in the model and has no arc.

Views
-----

Every view is built from the final database (``6_final.odb``) by ``make
views``, and ``make signoff`` runs ``make views`` before its two sign-off
runs, one for each grade. Every view in the table comes from run F10b.
Release 1.0 was signed off by run F7, a clean ``make signoff`` of the
release commit, which rebuilt F6's final database and the views committed
with it byte for byte.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
     - corner or mode
     - run
     - committed
   * - layout
     - ``6_final.gds``
     - ``make views`` (also ``make gds``)
     - all
     - F10b
     - no
   * - abstract, notch free
     - ``calvia_ppu.lef``
     - ``make views``
     - all
     - F10b
     - ``views/calvia_ppu.lef``, byte-identical
   * - timing model
     - ``calvia_ppu_ss.lib``
     - ``make views``
     - SS, func with ``scan_en`` free
     - F10b
     - ``views/calvia_ppu_ss.lib``, byte-identical
   * - timing model
     - ``calvia_ppu_tt.lib``
     - ``make views``
     - TT, func with ``scan_en`` free
     - F10b
     - ``views/calvia_ppu_tt.lib``, byte-identical
   * - timing model
     - ``calvia_ppu_ff.lib``
     - ``make views``
     - FF, func with ``scan_en`` free
     - F10b
     - ``views/calvia_ppu_ff.lib``, byte-identical
   * - netlist without taps, fill and decap
     - ``calvia_ppu.v``
     - ``make views``
     - all
     - F10b
     - no
   * - extracted parasitics
     - ``calvia_ppu_ss.spef``, ``calvia_ppu_tt.spef``, ``calvia_ppu_ff.spef``
     - ``make views``
     - SS, TT and FF
     - F10b
     - no
   * - constraints
     - ``calvia_ppu_func.sdc``
     - ``make views``
     - func, 1.0 GHz
     - F10b
     - no
   * - constraints
     - ``calvia_ppu_shift.sdc``
     - ``make views``
     - shift, 1.0 GHz
     - F10b
     - no
   * - constraints
     - ``calvia_ppu_1050_func.sdc``
     - ``make views``
     - func, 1,050 MHz
     - F10b
     - no
   * - constraints
     - ``calvia_ppu_1050_shift.sdc``
     - ``make views``
     - shift, 1,050 MHz
     - F10b
     - no

``make views`` first writes ``build/calvia_ppu/6_final.gds``, the same file
as ``make gds``. The final DEF is streamed through KLayout with the kit's
cell layouts. The kit has no layout for the SRAM, so the seven
``fakeram_256x128`` instances are empty cells in the GDS.

The other views are written to ``build/calvia_ppu/views/`` in these OpenROAD
sessions:

- ``flow/views_abstract.tcl`` writes the abstract.
- ``flow/views_extract.tcl`` extracts the parasitics and then writes the
  netlist.
- ``flow/views_extract.tcl`` with ``MODE`` set to ``func`` or ``shift`` and
  ``CORE_PERIOD`` to ``1000`` or ``952`` reads the SPEF and that mode's
  constraints at that core period, and writes the constraints back as
  OpenSTA holds them, named after the grade (``VIEW_NAME``). Each mode and
  grade has a session of its own, because OpenSTA holds one mode at a time.
- ``flow/views_timing.tcl`` with ``CORNERS`` set to ``slow``, ``typical``
  or ``fast`` writes that corner's timing model from its SPEF.

The constraints and the timing models wait for the extraction, since both
read its SPEF. The abstract and the three timing models are committed under
``views/``, so that the top can be built without the block's flow, and each
sign-off run fails when they differ from the ones just built. Both
sign-off runs of F10b passed this comparison.

The netlist leaves out the cells without a signal pin, since it serves flat
timing and gate-level simulation of the top. The SDC files name the
registers whose clock pins carry the mean arrival, so they hold only for
this netlist. They keep the block's derates, uncertainty, input drivers and
loads, with a 10% derate on the SRAM. Flat timing of the top through the
SRAM pins therefore rests on the SRAM's typical-only model and is an
estimate.

The abstract's script stops when a pin shape leaves the L. The timing
model's script stops when ``CORNERS`` names more than one corner, and when a
clock port still has a driving cell, which the script steps over while it
reads the constraints.

Timing model
~~~~~~~~~~~~

Each corner's model is written in an OpenROAD session of its own. With
several corners loaded, write_timing_model gives every model the slow
corner's clock-to-output, which would hide hold misses at the top.

The model is written from the functional constraints without the input
drivers. write_timing_model would otherwise count the driver of the clock
port into every arc, and the top counts its own driver again. Read on the
final database and SPEF of run F6 at SS, the BUFx2 driver of the
constraints adds 9.3 ps to the mean arrival of ``core_clk`` and 10 to 11 ps
to the latest arrival at every output of both clocks.

The model holds no derate and no clock uncertainty. OpenSTA sets the block's
derates aside while it writes the model, and its margins leave out the
uncertainty (on the final database of run F6 at FF, a model written with
both removed was identical). The top applies its own to the model's arcs.
No port path passes through an SRAM, so the model's arcs do not rest on the
SRAM's typical-only model.

Each clock-to-output arc gives the latest arrival at that output at its
corner, and there is no early value. A hold check at the top on a path from
a block output is therefore optimistic by the spread between the earliest
and latest arrival at that output. The data outputs come straight from
registers. The ready, valid and acknowledge outputs are also gated by their
domain's reset synchronizer, and its path to the pins is the longer one, so
their latest arrival comes from the synchronizer and the earliest from the
port register. The top should add the spread to its hold margin at each
output, above all on those pins. The spreads below were read on the final
database and SPEF of run F6 at FF, with the model's constraints and no
derate, for each output and each edge:

.. list-table::
   :header-rows: 1

   * - outputs
     - latest minus earliest arrival (ps)
   * - ``smp_ready``
     - 135
   * - ``cost_ready``
     - 113
   * - ``dec_valid``
     - 93
   * - ``reg_ack``
     - 24
   * - ``scan_out``
     - 4 to 14
   * - ``dec_data``, ``dec_kind``, ``dec_mask``, ``dec_node``
     - 10 to 11
   * - ``reg_rdata``
     - 6 to 7

Corners
-------

.. list-table::
   :header-rows: 1

   * - view
     - cell Liberty
     - supply
     - temperature
   * - ``calvia_ppu_ss.lib``
     - SS
     - 0.63 V
     - 100 C
   * - ``calvia_ppu_tt.lib``
     - TT
     - 0.70 V
     - 25 C
   * - ``calvia_ppu_ff.lib``
     - FF
     - 0.77 V
     - 0 C

The SRAM has a typical view only, in every corner. The kit has a single
extraction rule set, so one extraction serves all three corners, and the TT
and FF SPEF files are copies of the SS one.
