Calvia-PPU specification
========================

Calvia-PPU predicts, for every quadtree node of a 128x128 luma CTU, which
binary and ternary splits the RDO engine should evaluate. It then walks the
tree together with the RDO engine and stops evaluating siblings once their
running cost passes the cost of their parent. The block is one flat ASAP7
hard macro, ``calvia_ppu``, on an L-shaped outline, clocked at 1.0 GHz. Eight
copies sit in the transcoder, one per encoder core, between the core's sample
fetch unit and its RDO engine.

This document is the specification that the RTL, the reference model
(``model/ppu_model.py``) and the testbench are written against. Port timing,
registers and the outcome of colliding requests are in the interface
description (Calvia-PPU interface, doc/interface.rst).

Data flow
---------

A CTU enters as 2,048 beats of eight 10-bit samples. The block cuts it into
256 8x8 blocks, computes a 128-bit record per block, aggregates the records
into statistics for the 85 quadtree nodes of sizes 16 to 128, turns each
node's statistics into twelve INT8 inputs, and runs a two-layer network per
node that gives a six-bit split mask. The walker then issues the nodes to the
RDO engine in pre-order and prunes with the costs that come back.

Four stages work on four CTUs at once, linked by double-buffered SRAMs and
mask tables:

.. list-table::
   :header-rows: 1

   * - stage
     - CTU
     - reads
     - writes
     - cycle budget
   * - ingest
     - k
     - samples
     - S0 of set k mod 2
     - 2,048
   * - aggregate and normalize
     - k-1
     - S0, S1, S2 of its set
     - S1, S2 of its set
     - 2,000 at most
   * - decide
     - k-2
     - S2 of its set, W
     - mask table k mod 2
     - 1,800 at most
   * - walk
     - k-3
     - its mask table
     - issues and summary
     - paced by the RDO engine

A stage starts when its input is complete and its output buffer is free, so a
slow RDO engine stalls the walker, then decide, aggregate and finally
``smp_ready``. With samples always valid and prompt costs the block takes one
CTU every 2,048 cycles with no gap between CTUs.

Samples and blocks
------------------

Beat ``b`` (0 to 2,047) of a CTU carries row ``b mod 8`` of block
``b div 8``. Sample ``i`` of the beat (bits ``10i+9:10i`` of ``smp_data``) is
column ``i`` of that row. Blocks are in Z-order: block ``k`` has its x
position (in units of 8 samples, 0 to 15) in bits 0, 2, 4 and 6 of ``k`` and
its y position in bits 1, 3, 5 and 7. ``smp_qp`` is read with beat 0 and
``smp_first`` marks beat 0.

The block counts beats itself. A CTU is always 2,048 beats, beat 0 always
takes the QP, and a missing or misplaced ``smp_first`` only sets the FRAMING
error bit.

Block record
------------

For a block with samples ``x[r][c]`` (row ``r``, column ``c``, both 0 to 7),
the feature lanes compute, exactly:

.. list-table::
   :header-rows: 1

   * - field
     - definition
     - bits in the S0 word
   * - SUM
     - sum of ``x[r][c]`` (at most 65,472)
     - 15:0
   * - SSQ
     - sum of ``x[r][c]`` squared (at most 66,977,856)
     - 41:16
   * - GH
     - sum over r 0..7, c 0..6 of ``|x[r][c] - x[r][c+1]|``
     - 57:42
   * - GV
     - sum over r 0..6, c 0..7 of ``|x[r][c] - x[r+1][c]|``
     - 73:58
   * - G45
     - sum over r 0..6, c 0..6 of ``|x[r][c+1] - x[r+1][c]|``
     - 89:74
   * - G135
     - sum over r 0..6, c 0..6 of ``|x[r][c] - x[r+1][c+1]|``
     - 105:90

Bits 127:106 are zero. Gradients never cross a block edge. Block ``k`` is
written to S0 word ``k``.

With ``LANES`` lanes, lane ``c`` takes columns ``c``, ``c + LANES`` and so on,
so a beat takes ``8 / LANES`` cycles. The first synthesis settles
``LANES = 8``, which is also the only value that meets the 2,048-cycle CTU
time.

Nodes
-----

The 85 nodes are numbered in pre-order (Z-scan). Node 0 is the 128x128 root.
Its 64x64 children are nodes 1, 22, 43 and 64. A 64x64 node ``p`` has its
32x32 children at ``p+1``, ``p+6``, ``p+11`` and ``p+16``, and a 32x32 node
``q`` its 16x16 children at ``q+1`` to ``q+4``. Children follow Z-order
(top left, top right, bottom left, bottom right). The size class of a node is
0 for 128, 1 for 64, 2 for 32 and 3 for 16.

The 21 nodes of size 32 and above each have a bit in the QT choice word of
the summary. Bit 0 is the root, bit ``1 + 5i`` the i-th 64x64 node and bit
``2 + 5i + j`` the j-th 32x32 node inside it.

Node statistics
---------------

A node's SUM, SSQ, GH, GV, G45 and G135 are the sums of those of its blocks
(no gradient is taken across block edges). SUM fits 24 bits, SSQ 34 bits and
each gradient 24 bits. Node ``n`` takes S1 words ``2n`` and ``2n+1``:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 2n
     - 23:0, 57:24
     - SUM, SSQ
   * - 2n+1
     - 23:0, 47:24, 71:48, 95:72
     - GH, GV, G45, G135

Other bits are zero.

Squared error and split errors
------------------------------

The squared error of a region with ``2^L`` samples is

    SSE = SSQ - (SUM * SUM >> L)

with the shift rounding down. It is never negative and fits 34 bits. The
product is at most 48 bits (24 by 24), which one pipelined 24x24 squarer
serves.

The split errors of a node of size ``N`` of 32 or more come from a 4x4 grid of
squares of size ``N/4``. Grid row ``i`` is the four squares at height ``i``
and grid column ``j`` the four squares at ``j``, each with ``N*N/4`` samples.

.. list-table::
   :header-rows: 1

   * - error
     - parts
   * - BH
     - rows 0-1, rows 2-3
   * - BV
     - columns 0-1, columns 2-3
   * - TH
     - row 0, rows 1-2, row 3
   * - TV
     - column 0, columns 1-2, column 3

Each error is the sum of its parts' SSE. A 16x16 node has only a 2x2 grid of
8x8 blocks, because its ternary quarters lie inside blocks, so at 16x16 the
ternary inputs repeat the binary ones: TH equals BH and TV equals BV. Since
the parts' SSQ add up to the node's, every split error fits 34 bits.

Node ``n`` takes S2 words ``3n`` (SSE in 33:0, BH in 67:34, BV in 101:68),
``3n+1`` (TH in 33:0, TV in 67:34) and ``3n+2`` (the INT8 vector below).
Other bits are zero.

For example, a 16x16 node whose top two blocks are flat at 100 and whose
bottom two are flat at 300 has SUM 51,200, SSQ 12,800,000 and SSE 2,560,000.
Its BH and TH are 0 and its BV and TV are 2,560,000.

Normalization
-------------

Each node gets twelve unsigned inputs ``x0`` to ``x11`` in the range 0 to
127, from these raw values:

.. list-table::
   :header-rows: 1

   * - input
     - raw value
   * - 0
     - SSE
   * - 1 to 4
     - BH, BV, TH, TV
   * - 5 to 8
     - GH, GV, G45, G135
   * - 9
     - SUM
   * - 10
     - QP + 12 (0 to 75), and 0 for a QP below -12
   * - 11
     - ``|GH - GV|``

The shift ``s`` for input ``i`` comes from the SHIFT registers of the node's
class, and

    x = min(127, (v + R) >> s),  R = 2^(s-1) for s > 0, else 0

which rounds half up and saturates. A class fixes the node size, so the
division by the sample count that makes SSE, the gradients and SUM per-sample
values is folded into the shift: with ``s = L + 3``, input 9 is the mean
divided by 8. Shifts run from 0 to 63; any shift of 35 or more gives 0.

The vector is written to S2 word ``3n+2``, input ``i`` in bits ``8i+7:8i``,
bits 127:96 zero.

Classes and weight sets
-----------------------

A node's class is ``2 * size class + band``, where ``band`` is 1 when the
CTU's QP (signed) is at least QP_THRESHOLD (signed), else 0. Class ``c`` uses
weight set ``c``, which takes words ``32c`` to ``32c+31`` of the weight SRAM W:

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 32c + i, i = 0..11
     - layer 1 weights of input i: byte j is ``w1[i][j]``
   * - 32c + 12 + k, k = 0..5
     - layer 2 weights of output k: byte j is ``w2[j][k]``
   * - 32c + 18
     - ``b1[0]`` to ``b1[7]``, 16 bits each, ``b1[j]`` in bits 16j+15:16j
   * - 32c + 19
     - ``b1[8]`` to ``b1[15]``, likewise
   * - 32c + 20
     - ``b2[0]`` to ``b2[5]``, ``b2[k]`` in bits 16k+15:16k
   * - 32c + 21
     - layer 1 shift ``s1`` in bits 4:0, layer 2 shift ``s2`` in bits 12:8
   * - 32c + 22..31
     - not read

Weights and biases are two's complement. Byte ``j`` is bits ``8j+7:8j``.

Decision network
----------------

With ``rshr(a, s) = floor((a + R) / 2^s)``, ``R`` as above, and
``sat(a) = min(127, max(-128, a))``:

    h[j] = max(0, sat(rshr(b1[j] + sum over i of w1[i][j] * x[i], s1)))

    o[k] = sat(rshr(b2[k] + sum over j of w2[j][k] * h[j], s2))

for ``j`` 0 to 15 and ``k`` 0 to 5. Output ``k`` above zero sets bit ``k`` of
the network mask.

No accumulator can overflow 24 bits. Layer 1 sums twelve products of at most
127 x 128 in magnitude and a 16-bit bias, at most 227,840. Layer 2 sums
sixteen, at most 292,864. Both lie well inside 2^23. The rounded sum
``a + R`` needs one bit more for shifts of 24 and above, and any shift of 24
or above gives 0.

The decide stage takes nodes grouped by class, largest first, and within a
class in pre-order, so biases and shifts are read once per class.

Masks
-----

Mask bits are NS (bit 0), QT (1), BH (2), BV (3), TH (4) and TV (5). The
network mask is ANDed with ALLOWED of the node's class. If nothing is left the
mask is ALLOWED itself, and if ALLOWED is zero the mask is NS alone. At 16x16
the QT bit asks the RDO engine to try the 8x8 split.

Node walker
-----------

The walker issues nodes in pre-order. A node whose mask has QT and whose size
is above 16 *descends*: its four children follow it. Otherwise its next
sibling follows, or the next sibling of the nearest ancestor that has one.

The RDO engine returns one cost per issue, in issue order: the best cost over
the options in the issued mask, 32-bit unsigned and saturating, or all ones
when no option was allowed. A node that descends keeps QT in its issued
mask, but its cost leaves out the quad split, which the walker evaluates
itself. At 16x16 the 8x8 split is part of the returned cost.

Final costs follow these rules:

* A node that does not descend has its returned cost as its final cost.
* A node that descends has its returned cost as its bound. Each child's final
  cost is added, saturating, to the node's partial cost.
* When the partial cost reaches the bound (``partial >= bound``), the node is
  pruned. Its final cost is the bound, QT is not chosen and its remaining
  children are not issued.
* When all four children finish with the partial cost below the bound, the
  final cost is the partial cost and QT is chosen.
* A bound of all ones never prunes. QT is then chosen and the final cost is
  the partial cost, which may itself saturate.

A pruned node passes its bound, not the sum that pruned it, to its parent.
For example, a 64x64 node with bound 1,000 has a first 32x32 child with bound
300 whose 16x16 children return 100, 100, 50 and 900. The 32x32 child is
pruned at the fourth with final cost 300, and the 64x64 node goes on with a
partial cost of 300 and a remaining budget of 700.

Up to four issues are outstanding. An issue is outstanding from the edge at
which it is loaded into the decision output until its cost is taken. Issues
run ahead of costs, so nodes inside a subtree that is pruned later may
already be issued. Their costs are accepted and dropped. This holds across
CTUs too: when the root is pruned, up to three issues of its subtree can
still be outstanding after the summary beats, and their costs arrive, and are
dropped, ahead of the next root's cost.

The prune test runs when a child's final cost is added, so a node with a
bound of 0 still issues its first child, with a budget of 0.

Each issue carries in ``dec_data`` its parent's remaining budget:
``bound - partial`` of the parent, or all ones while the parent's bound is not
back yet, when the parent's bound is all ones, and for the root.

After the root's final cost, the walker sends two summary beats. The first
has ``dec_kind = 1`` and the root's final cost in ``dec_data``. The second has
``dec_kind = 2`` and the QT choice word in ``dec_data[20:0]``. ``dec_node``
and ``dec_mask`` are zero in both, and bit 31:21 of the second are zero. A QT
choice bit is set for a node whose four children all finished without
pruning it. A node cut by an ancestor's prune before then keeps its bit
clear, and a bit already set stays set when an ancestor is pruned later. The
next CTU's root is issued only after the second summary beat has been loaded.

Cost-to-issue latency
~~~~~~~~~~~~~~~~~~~~~

A cost is taken at the rising edge at which ``cost_valid`` and ``cost_ready``
are both high. An issue loaded into the decision output at edge ``e`` reflects
every cost taken at edges up to ``e - 1`` and none taken later. With
``dec_ready`` high the issue is on the pins from edge ``e``, so a cost on the
pins in cycle ``t`` shapes the issues on the pins from cycle ``t + 2``. The
latency is exactly two cycles. An issue held by backpressure keeps the budget
it was loaded with.

The loop is one cycle in the RTL. The cost is registered at the pin. In the
next cycle every open level subtracts the cost from a precomputed threshold,
selects its new budget on the prune outcomes of the levels below it, and the
next issue and its budget are loaded into the decision register.

Only a few back-to-back costs can each change the issue that follows them.
A cost *changes the issue that follows* when that issue is the first to
reflect the cost, reflects no later cost, and would have another node or
budget without it. Say the RDO engine takes each issue at the edge after it
is loaded and returns its cost at the edge after that. The walker loads an
issue at every edge, so the first issue to reflect a cost is the third one
after the costed node. A cost can change that issue only if the costed node
is its parent, whose bound then arrives, or if the cost completes an earlier
sibling's subtree, which raises the parent's partial cost. Both need the two
issues in between to be leaf siblings of the issue that follows, which holds
for at most two costs in a row (a 32x32 node and its first 16x16 child). A
cost that prunes also changes the issue after the pruned subtree, but the
issues already loaded inside that subtree come back as dropped costs, which
change nothing. At most three costs in a row can therefore change the issue
that follows them.

As an example, a 32x32 node N is loaded at edge ``e``, its 16x16 children C0
to C3 at ``e + 1`` to ``e + 4``, and the node after N's subtree at
``e + 5``:

.. list-table::
   :header-rows: 1

   * - cost taken at
     - cost of
     - first issue to reflect it
     - change
   * - ``e + 2``
     - N
     - C2, loaded at ``e + 3``
     - C2 is bounded by N's cost
   * - ``e + 3``
     - C0
     - C3, loaded at ``e + 4``
     - C3's budget is lower by C0's cost
   * - ``e + 4``
     - C1, which prunes N
     - the node after N's subtree, loaded at ``e + 5``
     - its budget
   * - ``e + 5``, ``e + 6``
     - C2, C3
     - none
     - dropped, no change

With four issues outstanding, as when the engine answers a cycle later, the
first issue to reflect a cost is the fourth after the costed node, and at
most two costs in a row change it. The testbench's cost_loop case gives all
three patterns.

Register port and configuration
-------------------------------

The registers live in the core_clk domain. A cfg_clk front end turns the
four-phase handshake into a request level that crosses to the core through a
two-flop synchronizer, and the core answers with a done level through another.
Address, direction and write data are held in front-end registers from the
start of a request to its end, so they cross as qualified data.

Configuration, the weight window and the readback window can be accessed only
while the block is disabled and idle. An access at any other time is
acknowledged, has no effect, reads zero and sets the ACCESS error bit. The
register map is in the interface description.

A weight write is a read-modify-write of the 128-bit W word, because the SRAM
has no bit mask.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asserted asynchronously.
Each goes to a reset synchronizer of its own domain. Its first two flops are
cleared asynchronously and released through the clock; their output gates the
domain's ready, valid and acknowledge outputs at once. Two more flops give the
synchronous reset for the rest of the domain, so every register sees reset
assert and release on a clock edge. The outputs stay gated until that
synchronous reset has also ended. In scan mode (``scan_mode`` high) the pins
drive both outputs directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n``
     - 16 core_clk cycles
     - every core_clk register, with all CTUs in flight and outstanding issues
     - SRAM contents, the core side of the register handshake
   * - ``cfg_rst_n``
     - 4 cfg_clk cycles
     - the front end's request level and acknowledge
     - held address, direction and write data; the done synchronizer

Both clocks must run while a reset is asserted. A register access that the
core has already answered stays answered with its data through a core reset.
The core works on for two core_clk edges after ``core_rst_n`` falls, and an
access that it completes there is answered. A weight write completed there
is kept, while a configuration write completed there is then cleared with
the rest of the configuration. From the third edge, done does not rise
during the core reset, and an access that the core has not performed by then
is performed once the core reset ends. A cfg reset drops the request level.
The access is then performed once, if the core had already started it, or
not at all, and a new request starts only once the core's done has fallen.
For a weight write the interface description gives the exact window
(Colliding requests, Weight write cut by a cfg reset).

The configuration registers take their reset values with the core reset, so
the block comes out of reset disabled. The weights in W are kept.

Clock gating and scan
---------------------

Clock gates (``ICG`` cells behind the ``ppu_clock_gate`` wrapper, test enable
on ``scan_en``) serve each feature lane, the aggregation and normalization
datapath, each group of four MACs, each mask table and the wide configuration
registers. A gate's enable includes its domain's synchronous reset, so gated
registers take their reset. The front end's held address and data are the
exception, since they must keep their value through a cfg reset.

Every register has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous one. There are sixteen scan chains. Chains 0 to 14 hold
the core_clk flops, balanced and stitched by location, and chain 15 the
cfg_clk flops. No chain ends on a synchronizer's first stage.

Floorplan
---------

The first synthesis at ``LANES = 8`` (run S1) gave 67,953 cells with 8,508
flops and 8,469 um2 of standard cells, 36% above the estimate of about
50,000 cells. The largest parts are the decision network (about 18,800
cells in its own synthesis), the aggregation stage (12,600) and the feature
lanes (10,800). Four lanes would bring the count to about 64,000, but a CTU
would then take 4,096 cycles against the limit of 2,048, so ``LANES`` stays
at 8. Run F6's final database holds 68,706 standard
cells (9,343 um2) without taps, fill and decap.

The outline is a square of side ``S`` that has lost its northeast quarter to
the RDO engine. The die is the L polygon itself, and the notch also carries a
placement blockage and routing obstructions on every layer, so that a tool
that reads only the bounding box keeps out of it.

``S`` follows from 54% utilization of the L, counting cells, taps and the
seven SRAMs (16.72 x 84.0 um, 9,831 um2 together):

    0.75 S^2 x 0.54 = cells + SRAMs

Before the RTL was frozen, the floorplan stage sized ``S`` from the
synthesized netlist, with the area of the scan flops and 15% for repair,
the clock tree and hold buffers, rounded up to a multiple of 2.16 um so that
both halves of the L lie on the row, site and M4 track grids. The first
synthesis (67,953 cells, 8,467 um2) gave ``S = 224.64 um``, which run F1
still used.

The RTL was frozen at the content of ``rtl/`` in commit ``6ac5bd8``. At freeze
the globally routed design of the first full pass (run F1, with scan chains,
the clock tree and hold buffers) holds 9,427.9 um2 of cells, 146.4 um2 of
taps and 9,831.4 um2 of SRAM, 19,405.6 um2 in all, so

    S = sqrt(19,405.6 / 0.54 / 0.75) = 218.90 um

and the bounding box is 47,915 um2. On the 2.16 um grid that is
``S = 220.32 um`` (bounding box 48,541 um2), where the same cells fill 53.3%
of the L. This side is fixed in the floorplan stage from run F2 on, and the
floorplan check holds the die to it. On this outline the free area between
the SRAMs, their halos and the pin channels is 55% full after global
placement, so the placer's target density is 0.56.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - northwest quarter
     - sample input at the west edge, feature lanes, S0A and S0B at the
       north edge with their pins facing the lanes
   * - southwest quarter
     - aggregation and normalization, S1A and S1B at the west edge, register
       bank and cfg_clk front end by the south edge, CTU sequencer
   * - southeast quarter
     - decision network, S2A, S2B and W at the south edge, mask tables beside
       the network
   * - inner corner
     - node walker, cost input register and decision output buffer

Data move from the northwest quarter to the southwest and on to the
southeast, so no datapath crosses between the two legs. Each SRAM stands
upright, flush with an edge, with a 12 um channel in front of its pin edge
for the 270 pin connections and their hold buffers. Global placement keeps
these channels at half density.

Pins are placed by edge. The 90 sample pins take the west edge of the
northwest quarter on M4 and M6. The 41 cost pins take the notch's vertical
edge and the 49 decision pins its horizontal edge, both within 20 um of the
notch corner on two layers each (M4 and M6, M5 and M7). The register port,
clocks, resets and scan take the south edge, with ``core_clk`` at 0.45 S.

Clocks and timing budgets
-------------------------

The block comes in two speed grades on one layout: ``core_clk`` at
1.000 ns (1.0 GHz) and at 0.952 ns (1,050 MHz). The layout is closed at
0.952 ns and signed off at both periods, and the constraints take the
period from ``CORE_PERIOD``. ``cfg_clk`` runs at 5.000 ns in both grades,
asynchronous to ``core_clk``. In the scan shift mode both run at
10.000 ns. Every mode is
timed at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% early and
late derates on cells and nets, 10% on the SRAMs, whose Liberty is typical
only, 30 ps of setup and 10 ps of hold uncertainty, and an 80 ps limit on
clock-path slew. The clock tree is built to meet that limit at SS, which
keeps it under the 60 ps sign-off limit at TT.

Every net is limited to 32 loads (``set_max_fanout`` in the constraints of
both modes). In F4, which had no limit, two buffered address-decode nets of
the register bank reached the router with 87 and 77 loads. Their wires and
pin loads took 72 and 63 ps at SS, about 0.8 ps a load, and the held-address
read path lost 22 ps from global to detailed routing. At that rate 32 loads
take about 26 ps, under 3% of the core period. The clock tree's nets have
16 sinks at most, so the limit binds only data nets.

Port budgets count from the mean clock arrival at the registers:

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

``dec_ready`` has 600 ps to reach the enables of the two decision output
registers, the only logic it drives.

The request and done levels of the register port cross through two-flop
synchronizers, and the held address, data and read data cross as qualified
data. Each path between the two clocks is bounded to one core period with
``set_max_delay -ignore_clock_latency`` and has no hold check. The reset pins
are bounded to a period of their domain in the same way.

The sibling-cost loop is the block's critical path: the cost register at the
pin, the 32-bit subtract at each open level, the selection on the lower
levels' prune outcomes and the next issue's select into the decision
register, all in one core cycle at SS, 952 ps at the faster grade. Synthesis maps flops to LVT and
may use RVT and SLVT elsewhere. Repair may change any of them, so the SLVT
share is counted on the placed design against the limit of 25% of all
cells.

Clock tree
~~~~~~~~~~

The tree is built after placement (flow/cts.tcl) from BUFx4 to BUFx12 LVT
buffers, with sinks clustered in groups of up to 16 within 40 um, and the
builder characterized to 60 ps so that the tree can meet the SDC's 80 ps at
SS. Clock wires are estimated on M5, where the tree is routed.

The builder's H-tree ends in branch points that each drive up to 15 leaf
buffers over a net of 100 um or more. In F1 the resistance of those nets
took the leaf buffers' input slew to 117 ps at SS. After the tree is built,
the leaves of each bottom branch are split into groups no wider than 40 um
(half perimeter), and each group is driven by a copy of the branch buffer
placed about a third of the way from the branch point to the group's
centre. The number of buffer levels stays the same, so the balance between
branches is kept.
On F1's placement, with the tree stage's estimates (clock wires on M5)
and before timing repair, copies placed halfway took the worst clock-path
slew at SS from 118.7 ps (49 pins over 80 ps) to 73.6 ps (none over), and
the skew at the registers from 103 to 78 ps. On F2's global route the
copies' own inputs then read up to 83.7 ps at SS, and placed a third of the
way 72.7 ps.

Every other clock net with ten or more buffer loads is split in the same
way. That covers a gated tree whose root drives its lowest buffers directly,
as the squarer's did in scratch run Q1 (16 buffers over 72 um, 94.4 ps at SS
at global route). A clock gate's output takes one copy at most, placed
beside the root buffer, because an ICGx1 that drove three spread-out BUFx12
inputs reached 85.6 ps there (Q3).

A copy joins the net that feeds its original, so that net can reach ten
buffer loads only after the nets below it are split. In F5 the net of
``clkbuf_2_0_0_core_clk_regs`` drove ten level-3 buffers and copies over
27 x 40 um, and two of their inputs read 62.1 and 61.7 ps at TT on the
routed layout. The nets are therefore split in passes, until no net of ten
or more buffer loads is left that has not been split. On F5's placement
(scratch run Q5) the second pass split three nets with seven copies, and at
global route the level-3 copies' inputs left the ten worst clock pins at SS
(Q4: 71.4 ps).

The seven SRAM clock pins are taken off ``core_clk`` while the tree is
built, because the builder would otherwise put them on a tree of their own,
balanced to their insertion delay rather than the registers'. Each SRAM is
then clocked by a BUFx12 of its own placed beside the nearest ``core_clk``
leaf buffer and driven from the same net, with a repeater every 35 um or so
on the wire to its pin and the last one in the channel in front of the pin.
Repeaters on the straight line alone can land on a neighbouring SRAM and be
legalized away from the line. In F2's global route that left 106 ps at
``u_s0a``'s clock pin at SS, and 30.5 ps at the worst SRAM pin with the
last repeater in the channel. Each clock port gets a BUFx12 at its pin and
repeaters along the trunk to the root, which the builder places at the
sinks' centroid, 125 um from the ``core_clk`` pin. The constraints are then
read again with the tree built, so that the port budgets count from the
built tree's mean arrival, and timing is repaired at SS and FF.

About 6,900 of the 8,427 ``core_clk`` registers sit behind the 85 clock
gates. The builder balances the gated trees with whole delay buffers of 25
to 30 ps and in F4 left the gates of the feature lanes' reduce stage and of
the network three to four stages ahead of the squarer's, so the skew at the
registers was 88.3 ps at SS. Wire was 10% of every arrival. After the tree
is built, each gate whose registers arrive on average at least half a stage
(27 ps at SS) before the mean of all registers gets a BUFx12 in front of its
clock pin for each such stage. The late side is left alone, because the
worst setup path ends at the decision buffer, one of the latest groups.
On run F6's routed layout the skew at the registers is 76.1 ps at SS
(341.3 to 417.4 ps), 59.1 ps at TT and 50.1 ps at FF.

The walker's clock is built apart from the rest. The sibling-cost loop
runs from the cost input register to the decision buffer and the walker's
other registers, each behind a clock gate of its own, and the builder hangs
those gates on different branches. In release 1.0 (run F7) the cost
register and the decision buffer shared only the first 134 ps of their
clock paths. The 5% derates on the remaining 272 and 249 ps and 23 ps of
nominal skew cost the loop 45 ps after the reconvergence credit, about as
much as the 48 ps that the faster grade takes from every path. After the
tree is built, the walker's five clock gates are therefore moved onto one
BUFx12 of their own beside them, and its 139 ungated registers onto leaves
three BUFx12 stages below that buffer, as deep as the gated registers are
below their gates. The buffer is fed from the ``core_clk`` tree net within
40 um whose arrival puts the walker's registers at the mean arrival of all
registers, so the port registers among them stay near the mean. The two
registers of the loop then part only below the loop buffer, about 125 ps
above their clock pins, and the credit covers the rest. No register group
is clocked apart on purpose.

The project's check ``scripts/clock_tree.tcl`` reads insertion delay, skew
and the slew at every clock-tree pin in both modes at SS, TT and FF, against
80 ps at SS and FF and 60 ps at TT. On F6's routed layout the worst pins
read 66.2, 50.7 and 45.7 ps, the first two at the aggregate's operand gate.
In F5, before the nets were split in passes, two inputs of level-3 copies
read 62.1 and 61.7 ps at TT.

Timing closure
~~~~~~~~~~~~~~

Repair after global routing holds setup to 8 ps and hold to 10 ps of margin,
and slew to 20% under the Liberty limit, because the routed wires cost F1
and F2 up to 11.6 ps of hold and took pins up to 11 ps past the slew limit
at 10%. A hold margin of 16 ps would take about 3,000 hold buffers instead
of 640. The rest is closed on the routed layout by the ECO stage
(flow/eco.tcl), which reads the routing stage's extracted SPEF and repairs
setup below zero and hold below 5 ps, since the flow's extraction read hold
2.4 ps better than sign-off in F2. It moves only new and resized cells and
routes their nets again, and when a router session ends with violations, the
nets that its report names are taken up and routed in a new session, up to
three in all. It also sizes up a clock buffer whose loads read over 68 ps at
SS on the routed parasitics, because TT reads about 0.8 of SS on this tree
and is held to 60 ps. The tree builder's double-spacing rule comes off the
root clock nets first, because a router session that starts from routed
wires checks the supply rails against it. In F4, without a fanout limit, the
routed extraction missed setup by 6.7 ps and the ECO resized two cells. In
F5 it met setup at SS (+5.9 ps) before the ECO, which added ten hold
buffers. In F6 the routed extraction read +1.7 ps of setup, on the
sibling-cost loop, and the ECO added two hold buffers. Sign-off read +1.7 ps
of setup and +6.7 ps of hold.

The 1,050 MHz grade takes 48 ps from every path in one core period.
Release 1.0's layout, timed at 952 ps (run T1), missed by 46.3 ps on the
loop and by up to 40 ps on the register port's crossing, the aggregation
and the SRAM inputs. Its margin was reached in two steps. Synthesis and
every repair now work to 952 ps, which the stock repair closes for every
class but the loop at the same margins as before (+6.1 ps at global route
in run Q6, against +7.1 ps at 1,000 ps in release 1.0). The loop needs its
clock as well. Without derates it met by 22.9 ps at 952 ps in T1, but the
derates on 520 ps of clock path that its two registers did not share took
most of that. With the loop buffer (Clock tree) the credit covers all but
about 170 ps of their clock paths. In run F10b the loop met by 25.0 ps
at 952 ps on the routed layout, setup by 23.0 ps and hold by 1.9 ps
at sign-off, and at 1.0 GHz setup by 71.0 ps.

Power grid
----------

The grid keeps the M1 and M2 rails and adds M5 and M6 straps at a 5.4 um
pitch, short M7 stubs where the M6 and M8 straps of a net cross, and a mesh
on M8 (5.4 um pitch) and M9 (10.8 um pitch), 1.6 um wide, with the block's
supply pins on M9. Each SRAM gets M5 straps over its M4 supply pins.
Signals use M1 to M7 only. The static drop with every SRAM at 3 mW is
0.52% at worst (3.7 mV) on run F6's routed layout, against 3%.
