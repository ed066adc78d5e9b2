Calvia-PPU interface
====================

The block has four interfaces and a test port. Three run on ``core_clk``
(1.000 ns), the register port runs on ``cfg_clk`` (5.000 ns), and the two
clocks are asynchronous. Every port is registered next to its pin, except
``dec_ready``, which enables the two-entry decision output buffer directly.
Every ready, valid and acknowledge output is low while its domain is in reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - register port reset, active low, asynchronous assertion
   * - ``smp_valid``
     - in
     - 1
     - core_clk
     - a beat of samples is offered
   * - ``smp_ready``
     - out
     - 1
     - core_clk
     - the block takes the beat
   * - ``smp_data``
     - in
     - 80
     - core_clk
     - eight 10-bit samples, sample 0 in bits 9:0
   * - ``smp_first``
     - in
     - 1
     - core_clk
     - first beat of a CTU
   * - ``smp_qp``
     - in
     - 7
     - core_clk
     - the CTU's QP, two's complement, -12 to 63, read with beat 0
   * - ``dec_valid``
     - out
     - 1
     - core_clk
     - an issue or summary beat is offered
   * - ``dec_ready``
     - in
     - 1
     - core_clk
     - the RDO engine takes it
   * - ``dec_kind``
     - out
     - 2
     - core_clk
     - 0 issue, 1 summary cost, 2 summary QT choices
   * - ``dec_node``
     - out
     - 7
     - core_clk
     - node index, 0 to 84 (0 in summary beats)
   * - ``dec_mask``
     - out
     - 6
     - core_clk
     - the node's mask, NS, QT, BH, BV, TH, TV in bits 0 to 5. A node that
       descends keeps QT, and its cost leaves the quad split out.
   * - ``dec_data``
     - out
     - 32
     - core_clk
     - parent's remaining budget, root cost or QT choices
   * - ``cost_valid``
     - in
     - 1
     - core_clk
     - a cost is offered
   * - ``cost_ready``
     - out
     - 1
     - core_clk
     - the block takes it
   * - ``cost_node``
     - in
     - 7
     - core_clk
     - node of the cost, checked against the oldest outstanding issue
   * - ``cost_value``
     - in
     - 32
     - core_clk
     - best cost over the issued options, unsigned, saturating
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - access request, held until ``reg_ack`` rises
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - access done, held until ``reg_req`` falls
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - cfg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs, chain 15 on cfg_clk
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs

In the scan shift mode both clocks run at 10.000 ns, and every port has a
budget of 5.0 ns in and out of the tester, measured from the mean clock
arrival at the registers.

Sample input
------------

A beat transfers at a rising edge of ``core_clk`` with ``smp_valid`` and
``smp_ready`` high. ``smp_ready`` is high except during reset, while the
block is disabled between CTUs, and until the aggregation stage has finished
reading the S0 set that the next CTU will fill. Because it is decided a cycle
ahead, it is also low for one cycle before beat 1 when the block is disabled
as beat 0 is taken. When the next CTU cannot be taken and the source pauses
where beat 2047 is due, it is low in the cycle after the first cycle of the
pause, and over a longer pause it is low every other cycle. A CTU whose
first beat was taken is always taken whole, even if the block is disabled
meanwhile. ``smp_first`` on any beat but beat 0, or missing on beat 0, sets
the FRAMING error bit and changes nothing else.

Decision output
---------------

A beat transfers at a rising edge with ``dec_valid`` and ``dec_ready`` high.
The RDO engine may hold ``dec_ready`` low for any time. The block keeps the
beat on the pins unchanged until it is taken, budget included, and never
drops or repeats a beat.

Cost return
-----------

A cost transfers at a rising edge with ``cost_valid`` and ``cost_ready``
high. ``cost_ready`` is high from core_clk edge 5 after ``core_rst_n``
rises (edge 6 if the reset synchronizer resolves the release a cycle late)
until the next core reset. Costs must come in issue order, one for each
issue, pruned nodes included. A cost whose ``cost_node`` differs from the
oldest outstanding issue is taken as that issue's cost and sets the
COST_NODE error bit. A cost with no issue outstanding is dropped and sets
COST_UNEXPECTED.

Register port
-------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, the block raises ``reg_ack`` (with ``reg_rdata`` for a
read), the requester drops ``reg_req`` and the block drops ``reg_ack``.
``reg_ack`` falls only once the core has seen the request end, so a new
request may follow as soon as ``reg_ack`` is low.

The front end takes a request at the first cfg_clk edge at which ``reg_req``
is high and ``reg_ack`` is low. From the fall of ``cfg_rst_n`` until the end
of its synchronous reset it takes no request. A request that is high when
that reset ends is taken at the first cfg_clk edge after it.

Registers
~~~~~~~~~

Addresses count 32-bit words. Registers marked *idle* can be read or written
only while CTRL.ENABLE is 0 and STATUS.IDLE is 1. Unused bits read zero.
Writes to STATUS and CTU_COUNT are ignored without an error, and so are
writes to addresses not listed, which read zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - CTRL
     - read/write, any time
     - 0
     - 0: ENABLE
   * - 0x001
     - STATUS
     - read only, any time
     - 1
     - 0: IDLE, no CTU in any stage and no beat of a CTU taken. IDLE can be
       1 while up to three costs of a pruned root's subtree are still owed,
       and they are dropped as they arrive.
   * - 0x002
     - ERROR
     - read, write 1 to clear, any time
     - 0
     - 0: ACCESS, 1: COST_UNEXPECTED, 2: COST_NODE, 3: FRAMING
   * - 0x003
     - CTU_COUNT
     - read only, any time
     - 0
     - 15:0: CTUs whose second summary beat was loaded, wrapping
   * - 0x004
     - QP_THRESHOLD
     - read/write, idle
     - 0
     - 6:0: signed band threshold
   * - 0x005
     - READBACK_SELECT
     - read/write, idle
     - 0
     - 2:0: S0A, S0B, S1A, S1B, S2A, S2B for 0 to 5, nothing for 6 and 7,
       where the window reads zero
   * - 0x008 + c
     - ALLOWED[c], c = 0..7
     - read/write, idle
     - 0x3F
     - 5:0: options allowed in class c
   * - 0x010 + 4c + k
     - SHIFT[c][k], c = 0..7, k = 0..2
     - read/write, idle
     - 0
     - 5:0, 13:8, 21:16, 29:24: shifts of inputs 4k to 4k+3
   * - 0x400 + 4w + q
     - WEIGHT, w = 0..255, q = 0..3
     - read/write, idle
     - none
     - bits 32q+31:32q of W word w
   * - 0x800 + 4w + q
     - READBACK, w = 0..255, q = 0..3
     - read only, idle
     - none
     - bits 32q+31:32q of word w of the SRAM that READBACK_SELECT names

Set ``A`` holds even CTUs counted from the last core reset, set ``B`` odd
ones. The readback window shows the pyramid SRAMs as the last CTUs left them,
which is for debug and test only. A write to it while the block is disabled
and idle is ignored without an error.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration, weight or readback access while enabled or busy
     - acknowledged, no effect, reads zero, ACCESS set
   * - CTRL.ENABLE cleared during a CTU
     - the CTU being ingested is taken whole; every stage drains; IDLE rises
       once the last summary beat has been taken by the RDO engine
   * - ERROR write while a stage sets a bit in the same cycle
     - the new error bit is set; clearing acts only on bits already set
   * - cost for a node inside a pruned subtree
     - accepted and dropped. COST_NODE is checked as for any cost, and no
       other error is set.
   * - ``smp_first`` misplaced
     - FRAMING set, framing by beat count unchanged
   * - ``dec_ready`` low
     - the beat on the pins is held with its budget; the walker stops when
       the buffer is full
   * - ``cost_valid`` low
     - the walker stops once four issues are outstanding
   * - ``core_rst_n`` during a register access
     - an answered access stays answered with its data. The core works on
       for two core_clk edges after the fall and answers an access that it
       completes there, but a configuration write completed there is then
       cleared by the reset. Any other access is performed after the reset.
   * - ``cfg_rst_n`` during a register access
     - ``reg_ack`` falls; the access is performed once or not at all, as the
       next section gives for a weight write; held address and data do not
       change
   * - both resets together
     - as each alone; an access that the core had not yet performed is dropped
   * - ``core_rst_n`` in mid-traffic
     - CTUs in flight and outstanding issues are lost; ``smp_ready``,
       ``cost_ready`` and ``dec_valid`` fall at the assertion and stay low until
       the synchronous reset ends. The RDO engine must not return costs for
       issues lost in the reset. Resetting it with the block ensures this.

Weight write cut by a cfg reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core performs a weight write in four core_clk cycles. It starts the
access, reads the SRAM word, waits for the data and writes the merged word,
and it needs the synchronized request level in all four cycles. A cfg reset
drops the front end's request level. If the synchronized level is low in
any of the four cycles, the core abandons the write and the word keeps its
old value, so a write is never half done.

A write that waits on a core reset starts in the first core_clk cycle after
the core's synchronous reset ends. Whether it survives a cfg reset therefore
depends only on when the dropped request level reaches the core, compared
with the release of the core reset. Note that a write whose request level
is dropped while the core is still in reset is dropped, even though the
core's request synchronizer held the request during the reset. A new
request that repeats it after the cfg reset is an access of its own.

The rule below holds for a write that the front end took before
``core_rst_n`` rose. We number the core_clk rising edges after the rise of
``core_rst_n`` from 1, and the cfg_clk rising edges after the fall of
``cfg_rst_n`` in the same way.

.. list-table::
   :header-rows: 1

   * - cfg_clk edges after the fall of ``cfg_rst_n``
     - the cut write
   * - edge 4 before core_clk edge 5
     - is dropped
   * - edge 3 after core_clk edge 7
     - is performed once
   * - otherwise
     - is performed once or dropped

The window follows from the synchronizers on the way. The core's
synchronous reset ends at core_clk edge 4 after ``core_rst_n`` rises, so the
four cycles of the write end at edge 8. The front end's synchronous reset
rises at cfg_clk edge 2 after ``cfg_rst_n`` falls, its request level falls
at edge 3, and the request synchronizer passes the fall on at the second
core_clk edge after that. Without metastability, as in RTL simulation, the
write is therefore performed exactly when cfg_clk edge 3 comes after
core_clk edge 6. Three flops on the way sample a signal that is
asynchronous to their clock. They are the first flop of the core reset
synchronizer at the release, the first delay flop of the cfg reset
synchronizer at the assertion, and the first stage of the request
synchronizer. Each can resolve one cycle of its own clock later in silicon,
and the window covers every combination.

For example, if ``core_rst_n`` rises at 100.2 ns and core_clk rises at every
x.5 ns, core_clk edge 5 is at 104.5 ns and edge 7 at 106.5 ns. The write is
dropped when cfg_clk edge 3 comes before 99.5 ns, because edge 4 then comes
before 104.5 ns, and it is performed when edge 3 comes after 106.5 ns. In
simulation it is performed when edge 3 comes after 105.5 ns.

The window is stated in edges of each clock, so it holds at any ratio
between the clocks, whole or not. At the 1,050 MHz grade a cfg_clk period
is 5.25 core_clk periods, and the cfg_clk edges move by a quarter of a core
period against core_clk from one cfg_clk cycle to the next. The testbench's
``reset_wait`` run at a core period of 0.952 ns placed 55 cfg resets around
core resets and found 37 cut writes to be dropped, 11 to be performed and 3
inside the window, each as the table requires, and ``reset_transfer``
passed at every one of its 1,208 reset positions at that period.
