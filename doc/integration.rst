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
(Calvia-PPU specification, section Floorplan). The abstract gives the square
as its SIZE and obstructs only the L, as the same two rectangles on every
layer that carries a shape of the block (M1 to M9 and the threshold-voltage
implants):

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
of the abstract. In a test top with both, detailed_placement left a buffer
inside the notch. With the stock files it moved the buffer to the notch's
edge.

Pins
----

Every signal pin is 0.4 um deep at the die edge and as wide as its layer's
minimum width. The pins of a group alternate between two layers. Signals
inside the block use M1 to M7.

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
placed database of 2026-12-25 at (23.04, 17.28) um in R0 and stopped with
MPL-0005 in MY.

Supplies
--------

VDD and VSS leave the block as its M9 straps, which are its supply pins.
They are 1.6 um wide, 10.8 um apart for each net, and the two nets alternate
5.4 um apart (the first VSS strap at x = 4.03 um, the first VDD strap at
x = 9.43 um). The straps over the west half run from y = 2.15 um to
218.17 um, and those over the southeast quarter up to y = 109.16 um. The
block's own grid is in the specification (section Power grid).

The abstract obstructs M9 over the L, so the top joins the straps from Pad.
A macro grid over each copy with Pad straps across it and add_pdn_connect
between M9 and Pad does that. In a test top, Pad straps 2 um wide at a
10.8 um pitch got 620 vias onto the block's straps.

Clocks
------

``core_clk`` (1.000 ns) and ``cfg_clk`` (5.000 ns) are asynchronous, and
each has its own tree inside the block. The Liberty model counts the tree
into every arc: setup and hold are referred to the clock pin, and
clock-to-output includes the latency. Each clock pin also carries
``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and latest
arrival at the block's clock sinks. The port budgets below count from the
mean arrival at the block's registers, so the top delivers each clock to the
block's pin about that much ahead of the clock of its own registers next to
the block.

The figures below come from the views of run F4 (routed, extracted): the
mean arrival at the registers from scripts/clock_tree.tcl, and the tree
path from the Liberty models' ``min_clock_tree_path`` and
``max_clock_tree_path``, which count the SRAM clock pins too.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (ps)
     - tree path, min to max (ps)
   * - ``core_clk``
     - SS
     - 362
     - 260 to 410
   * - ``core_clk``
     - TT
     - 271
     - 197 to 310
   * - ``core_clk``
     - FF
     - 220
     - 162 to 256
   * - ``cfg_clk``
     - SS
     - 125
     - 111 to 121
   * - ``cfg_clk``
     - TT
     - 94
     - 83 to 93
   * - ``cfg_clk``
     - FF
     - 77
     - 67 to 77

Port budgets
------------

The block was closed against fixed shares of each cycle, counted from the
mean clock arrival at its registers (Calvia-PPU specification, section
Clocks and timing budgets). The top must deliver its inputs and take its
outputs within the outside share:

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
have only an inverted output, so a chain inverts at every flop. In
functional mode the top holds ``scan_en`` and ``scan_mode`` low. In the
shift mode both clocks run at 10 ns with both pins high, and every port has
5 ns each way. ``scan_mode`` also routes both reset pins past their
synchronizers.

The timing model is written with ``scan_en`` free, as in the block's flow, so
that it has the arcs of both modes. ``scan_en`` and ``scan_in`` get setup
and hold to their clocks and ``scan_out`` a clock-to-output arc, as the views
of the clock tree database of 03:20 show. ``scan_mode`` is held low in the
model and has no arc.

Views
-----

``make views`` writes every view to ``build/calvia_ppu/views/`` from
``6_final.odb``. The abstract and the three Liberty files are committed under
``views/``, so that the top can be built without the block's flow, and
sign-off checks that they equal the ones just built.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
     - committed
   * - ``calvia_ppu.lef``
     - abstract
     - ``flow/views_abstract.tcl``
     - ``views/calvia_ppu.lef``
   * - ``calvia_ppu_ss.lib``, ``calvia_ppu_tt.lib``, ``calvia_ppu_ff.lib``
     - timing model, one corner each
     - ``flow/views_timing.tcl``
     - ``views/``
   * - ``calvia_ppu.v``
     - netlist without taps, fill and decap
     - ``flow/views_extract.tcl``
     - no
   * - ``calvia_ppu_ss.spef``, ``calvia_ppu_tt.spef``, ``calvia_ppu_ff.spef``
     - extracted parasitics
     - ``flow/views_extract.tcl``
     - no
   * - ``calvia_ppu_func.sdc``, ``calvia_ppu_shift.sdc``
     - the mode's constraints as OpenSTA holds them on the final database
     - ``flow/views_extract.tcl`` with ``MODE``
     - no
   * - ``6_final.gds`` (in ``build/calvia_ppu/``)
     - layout
     - the final stage
     - no

The netlist leaves out the cells without a signal pin, since it serves flat
timing and gate-level simulation of the top. The SDC files name the
registers whose clock pins carry the mean arrival, so they hold only for
this netlist. Each is written in a session of its own after the extraction,
because OpenSTA holds one mode at a time and the mean arrival is measured on
the extracted parasitics.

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
port into every arc, and the top counts its own driver again. On the
earlier clock tree database (``cts.odb`` of 2026-12-25, 01:41, SS, estimated
wire parasitics) the driver added 66 ps to the mean arrival of ``core_clk``,
69 ps to every core_clk clock-to-output arc and 37 ps to every cfg_clk one.

The model holds no derate and no clock uncertainty. OpenSTA sets the block's
derates aside while it writes the model, and its margins leave out the
uncertainty (a model written with both removed was identical). The top
applies its own to the model's arcs. The SRAM derate of the block's
constraints does not matter here, since no port path passes through an
SRAM.

Each clock-to-output arc gives the latest arrival at that output at its
corner, and there is no early value. A hold check at the top on a path from
a block output is therefore optimistic by the spread between the earliest
and latest arrival at that output. The data outputs come straight from
registers. The ready, valid and acknowledge outputs are also gated by their
domain's reset synchronizer, and its path to the pins is the longer one, so
their latest arrival comes from the synchronizer and the earliest from the
port register. The top should add the spread to its hold margin on those
pins. On the clock tree database of 03:20 at FF:

.. list-table::
   :header-rows: 1

   * - outputs
     - latest minus earliest arrival (ps)
   * - ``cost_ready``
     - 202
   * - ``smp_ready``
     - 126
   * - ``dec_valid``
     - 121
   * - ``reg_ack``
     - 29
   * - ``scan_out``
     - 10 to 26
   * - ``dec_data``, ``dec_kind``, ``dec_mask``, ``dec_node``
     - 12 to 14
   * - ``reg_rdata``
     - 8 to 9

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
