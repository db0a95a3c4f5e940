Kurtatsch-HCMP interface
========================

Kurtatsch-HCMP counts time-of-flight histograms for the pixels of one sensor row and sends them, coded as bit-planes, on a 32-bit readout stream. This document gives everything that you can see at the block's ports and registers. You can verify the block from it alone. The parameter ``PIXELS`` (pixels per lane) is 8 unless stated otherwise, so the block serves ``NPIX`` = 8 x ``PIXELS`` = 64 pixels. Pixel *k* of the row is pixel *p* = *k* mod ``PIXELS`` of lane *i* = *k* / ``PIXELS``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk_tdc_a``
     - 1.0 ns
     - TDC clock in short range
   * - ``clk_tdc_b``
     - 1.6 ns
     - TDC clock in long range, asynchronous to ``clk_tdc_a``
   * - ``clk_rd``
     - 3.2 ns
     - readout stream, asynchronous
   * - ``hclk``
     - 5.0 ns
     - AHB-Lite registers, asynchronous
   * - ``scan_clk``
     - 10 ns
     - scan shift only

The lanes and the top's main logic form one synchronous domain on the *TDC clock*, which is ``clk_tdc_a`` in short range and ``clk_tdc_b`` in long range. In this document a *cycle* is a cycle of the TDC clock unless another clock is named. Nine glitch-free multiplexers (one in each lane and one in the top) choose the source. The sequencer changes the source only when it starts a line (see `Clock switch`_).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk_tdc_a``, ``clk_tdc_b``, ``clk_rd``, ``hclk``, ``scan_clk``
     - in
     -
     - clocks
   * - ``tdc_rst_n``, ``rd_rst_n``, ``hresetn``
     - in
     - async
     - resets, active low, asserted asynchronously
   * - ``pix_valid[NPIX-1:0]``
     - in
     - TDC
     - an event of pixel *k* in this cycle
   * - ``pix_bin[8*NPIX-1:0]``
     - in
     - TDC
     - bin of pixel *k*'s event in bits 8k+7 to 8k
   * - ``pix_gate[NPIX-1:0]``
     - out
     - TDC
     - high holds pixel *k*'s SPAD off
   * - ``rd_data[31:0]``, ``rd_valid``, ``rd_last``
     - out
     - ``clk_rd``
     - readout word, valid, last word of a line
   * - ``rd_ready``
     - in
     - ``clk_rd``
     - the packetizer takes the word
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - ``hclk``
     - interrupt, active high
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - test mode and shift enable, low in function
   * - ``scan_in[NCHAIN-1:0]``, ``scan_out[NCHAIN-1:0]``
     - in, out
     - ``scan_clk``
     - scan chains, 4 in each lane and 4 in the top (``NCHAIN`` = 36)

The pixel die
-------------

Exposure window
   A line's exposure window is ``L`` cycles long (register ``EXPOSURE``). It opens at the same edge, in every pixel of the block, at which ``pix_gate`` falls for the exposure. Call that edge *G*. The die may drive an event on ``pix_valid[k]`` with its bin in any cycle. An event driven in cycle *G* + *j* is counted if 0 <= *j* < ``L`` and is ignored otherwise. Events before or after the window never reach any histogram, so in-flight events never reach the next line.

Gate
   ``pix_gate[k]`` is high outside the exposure window, during every reset of the TDC domain from the edge at which the reset acts (see `Resets`_), and while pixel *k*'s event queue is close to full (`Queue and gate`_). At the end of the window all gates rise together at edge *G* + ``L``.

Response time
   The block assumes that the die sends no event for pixel *k* in a cycle that begins two or more cycles after ``pix_gate[k]`` rose: with the gate rising at edge *H*, events may still come in cycles *H* and *H* + 1, and none from cycle *H* + 2 until the gate falls again. This is the die's response *R* = 2 cycles. A die that keeps to it never loses an event. The block assumes this inside the window only. Outside it every event is ignored, whenever it comes.

Histograms
----------

Each pixel has 256 bins of 16-bit counters and an exponent *e* (0 to 15). A count *c* in a bin stands for *c* x 2^*e* events. At the start of each line every counter is 0 and *e* is 0.

The counter *depth* is *n* = 16 - ``TEST.DEPTH`` bits (9 to 16), with the rescan threshold *T* = 2^*n* - 16 and the ceiling *S* = 2^*n* - 1. The ``TEST`` register is for production and system test, and must be 0 in normal use. A smaller depth rescans sooner, and ``TEST.PASS`` makes every event pass thinning, so the rescan and the ceiling at *e* = 15 can be reached in a few thousand cycles.

Random bits
   Each lane has three 64-bit xorshift generators *g*\ :sub:`0` to *g*\ :sub:`2`. One step of a generator is ``x ^= x << 13; x ^= x >> 7; x ^= x << 17`` on 64 bits. At edge *G* each generator is loaded with ``{SEED[31:0], n[23:0], lane[2:0], i[1:0], 3'b111}``, where *n* is the number of windows that the lane opened before this one since the last TDC reset, modulo 2^24, *lane* is the lane index and *i* the generator's index. At every other edge it takes one step. The random bits therefore differ from line to line with ``SEED`` unchanged. A line with ``EXPOSURE`` 0 opens no window and does not advance *n*. *R*\ (*m*) is the 192-bit word ``{g2, g1, g0}`` in cycle *G* + *m*. Pixel *p* of the lane takes its thinning bits *t* = *R*\ [24p+14:24p] and its rounding bits *u* = *R*\ [24p+18:24p+15].

Thinning
   An event driven in cycle *G* + *j* is thinned in cycle *G* + *j* + 2 with *t* = bits of *R*\ (*j* + 2) and the pixel's thinning exponent *e*\ :sub:`t` in that cycle. It passes if the low *e*\ :sub:`t` bits of *t* are all zero (always when *e*\ :sub:`t` = 0), so with probability 2^-*e*\ :sub:`t`. With ``TEST.PASS`` set every event passes. Only passed events are counted.

Increment
   A passed event adds one to its bin. At *e* = 15 a counter at *S* stays at *S*, and the line's saturation flag is set (see ``IRQ_STATUS.SAT``).

Rescan
   When an increment brings a counter to *T* or more while *e* < 15, the pixel requests a rescan, and *e* rises by one two edges after that increment. Every event thinned from that cycle on uses the new exponent and waits in the queue. Every event thinned before it is still added, at the old weight. The rescan then reads each of the 64 words of the bank in order, halves each of its four counters *c* to (*c* >> 1) + (*c*\ [0] & *u*\ [*j*]), where *j* is the counter's place in its word (bin 4*w* + *j*), and writes the word back. The dropped bit is added back with probability one half, so the expected count x 2^*e* is unchanged. The running maximum is recomputed from the halved counters. A second request before the rescan has written its last word is ignored.

Queue and gate
   Each pixel has an eight-entry queue of passed events. An event that finds the queue full is dropped and counted in ``DROPS``. This never happens while the die keeps to *R* = 2. The gate rises while the queue holds more than two entries in total with the event in its thinning stage (see `Pixel pipeline`_). So at full rate the gate is high for most of a rescan, and the rescan's dead time is the only loss of event rate.

Normalization
   At the end of a line each pixel has counts *c*\ :sub:`b` (*b* = 0 to 255), exponent *e* and maximum *M*. The shift is *s* = max(0, msb(*M*) - 7), with *s* = 0 when *M* = 0. The mantissa of bin *b* is *m*\ :sub:`b` = *c*\ :sub:`b` >> *s* (8 bits), and the pixel's output exponent is *E* = *e* + *s* (5 bits).

Pixel pipeline
--------------

Every statement in this section is exact to the cycle, because thinning and rounding depend on the cycle. The reference model implements it. Registers are written at edges, and "in cycle *n*" means after edge *n* and before edge *n* + 1.

Stages
   An event driven in cycle *c* is captured by the lane's port flop at edge *c* + 1 (P0, in cycle *c* + 1). It is in P1 in cycle *c* + 2, where it is thinned. A passed event then goes to P2 at edge *c* + 3 if the pixel is issuing from P1 (below), else into the queue. In P2 the word address (bin bits 7 to 2) is presented to the bank, in P3 the read word arrives and the new word is formed, and in P4 the new word is written under a mask that covers the event's counter alone.

Forwarding
   The bank is never read and written at one word on one edge in a way that the design relies on. The word formed by the event one ahead (in P4) replaces the bank's word when both events hit the same word, and the word formed by the event two ahead (one cycle after its P4) replaces it when that one hits the same word and the event one ahead does not. Counts are therefore exact for any sequence of bins.

Issue (cycle *n*, for P2 in cycle *n* + 1)
   In normal operation the head of the queue is issued if the queue holds an entry. Otherwise a passed event in P1 is issued directly. A passed event in P1 that is not issued enters the queue at edge *n* + 1. During a pending rescan only the entries that were in the queue at the edge after the request are issued, oldest first, and events in P1 always enter the queue. During the rescan nothing is issued before its last cycle.

Rescan timing
   A counter that reaches *T* in P3 in cycle *n* is seen in P4 in cycle *n* + 1, and the request takes effect at edge *n* + 2: from cycle *n* + 2 the thinning exponent is *e* + 1. The rescan starts in the first cycle *r* after it in which P2, P3 and P4 are empty and no old entry is left in the queue. It lasts exactly 66 cycles, *r* to *r* + 65. Word *w* is read in cycle *r* + *w*, halved with *u* from cycle *r* + *w* + 1, and written in cycle *r* + *w* + 2. An event can be issued in cycle *r* + 65 and so be in P2 in cycle *r* + 66.

Gate timing
   Let *q*\ (*n*) be the queue's occupancy and *v*\ (*n*) be 1 if P1 holds a window event (passed or not) in cycle *n*. The pixel's hold flag is set at edge *n* + 1 if *q*\ (*n*) + *v*\ (*n*) > 2, and ``pix_gate[k]`` at edge *n* + 2 is the hold flag or'ed with the end of the window. From a P0 capture to the gate edge there are four flops: P0, P1, the hold flag and the gate. The bound is reached when the flag stays low at *q* + *v* = 2 and one more event comes in the next cycle. The flag then rises with three entries counted, and five more can still come: the one in P0, the two driven before the die sees the gate, and the *R* = 2 after it, which fills the eight entries exactly.

Drop
   A passed event in P1 in cycle *n* that is not issued is dropped if the queue holds eight entries and none leaves it in cycle *n*.

End of line
   A lane is idle when no event is in P0 to P4, every queue is empty, and no rescan is pending or running. The drain starts only after the window has closed and every lane is idle, and only after the coder has finished with the staging memories of the line before.

Drain
-----

Each lane drains its pixels into its own staging memory at the top. It reads two pixels side by side, 64 bins (16 bank words) at a time, and writes every word that it reads back to zero. Its link carries one 64-bit plane word in every cycle for 256 cycles, after a fill of at most 24 cycles from the drain's start. A drain therefore takes at most 280 cycles.

A plane word holds bit *b* of the mantissas of 64 bins: bit *x* of the word for pixel *p*, plane *b* and quarter *q* is bit *b* of *m*\ :sub:`64q+x`. Its staging address is {*p*\ [2:0], *b*\ [2:0], *q*\ [1:0]}. The lane also sends each pixel's output exponent *E*.

After every reset of the TDC domain each lane writes zero to every word of its banks (64 cycles), and the sequencer starts a line only after all lanes have done so. Counts never survive a reset or power-up.

Readout stream
--------------

Coded line
   The coder takes the pixels in order *k* = 0 to ``NPIX`` - 1 and appends, for each:

   1. *E*, 5 bits.
   2. For each plane *b* from 7 down to 0:

      a. the number *N* of bins that become significant in this plane, 9 bits. Bin *x* becomes significant in plane *b* when *m*\ :sub:`x` lies in [2^*b*, 2^(*b*\ +1)).
      b. the *N* bin indices, 8 bits each, in ascending order.
      c. one refinement bit, bit *b* of *m*\ :sub:`x`, for each bin *x* that was significant before this plane (*m*\ :sub:`x` >= 2^(*b*\ +1)), in ascending order of *x*.

   Fields are sent most significant bit first. The line's bits are packed into 32-bit words from bit 31 down.

Budget
   Let *U* be the length in bits of the coded line and *B* the line's budget (``BUDGET``). The line carries its first min(*U*, *B*) bits, then zeros up to the next word boundary, then one trailer word with ``rd_last`` high. A line with *B* = 0 is the trailer alone.

Trailer
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 31
        - ABORT: 0 for a normal line
      * - 30
        - CUT: *U* > *B*
      * - 29:28
        - 0
      * - 27:20
        - line number, counted from 0 after each TDC reset, modulo 256
      * - 19:0
        - number of line bits sent, min(*U*, *B*)

   A line cut short by a TDC reset ends with the trailer ``32'h8000_0000``.

Handshake
   A word is taken at a rising edge of ``clk_rd`` with ``rd_valid`` and ``rd_ready`` high. Once ``rd_valid`` is high it stays high, with the same ``rd_data`` and ``rd_last``, until the word is taken. ``rd_ready`` may be low for any number of cycles. If the readout is late, the coder waits, the lanes wait between lines with their gates high, and the exposure length is still the programmed one.

Registers
---------

The AHB-Lite slave has no wait states. Only word accesses (``hsize`` = 2) are defined. Any other size gets the two-cycle ERROR response and has no effect. Unmapped addresses read 0 and ignore writes, with an OKAY response. ``hburst`` and ``hprot`` are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48434D50
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE: run lines. [1] RANGE: 0 short range (``clk_tdc_a``), 1 long range (``clk_tdc_b``).
   * - 0x008
     - ``EXPOSURE``
     - RW
     - 4096
     - [19:0] window length ``L`` in cycles. 0 gives an empty line.
   * - 0x00C
     - ``BUDGET``
     - RW
     - 0x3FFFF
     - [17:0] line budget *B* in bits
   * - 0x010
     - ``SEED``
     - RW
     - 0
     - [31:0] seed of the random bits
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - [0] RUNNING: a line is being exposed, drained or coded. It stays 1 between back-to-back lines and falls when the last line's trailer enters the output queue, so up to 16 queued words and the word on offer may still wait for the packetizer. [1] LONG: all nine clock multiplexers run on ``clk_tdc_b``. [2] READY: banks cleared and settings taken after the last TDC reset. [3] SYNC: 1 while a settings image is on its way to the TDC domain: from the first transfer after a write of ``CTRL``, ``EXPOSURE``, ``BUDGET``, ``SEED`` or ``TEST``, during a TDC reset, and after the release of either reset, until the image has arrived.
   * - 0x018
     - ``LINES``
     - RO
     - 0
     - [15:0] lines coded since the last TDC reset
   * - 0x01C
     - ``DROPS``
     - RO
     - 0
     - [15:0] dropped events since the last TDC reset. Every dropped event is counted, when its line is drained, until the count holds at 0xFFFF.
   * - 0x020
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] LINE: a line was coded. [1] DROP: a drained line had a dropped event. [2] SAT: a drained line had a counter held at its ceiling. [3] CUT: a line was cut by its budget.
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x028
     - ``TEST``
     - RW
     - 0
     - [0] PASS: every event passes thinning. [6:4] DEPTH: counter depth 16 - DEPTH bits.

Bits outside the defined fields read 0. ``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. A write of 1 clears a status bit. A status bit that is set and cleared in the same cycle stays set.

Settings
   Every write to ``CTRL``, ``EXPOSURE``, ``BUDGET``, ``SEED`` or ``TEST`` sends the whole settings image to the TDC domain, where it arrives within 40 ``hclk`` cycles. The sequencer takes the latest image two cycles before the gates fall (edge *G* - 2), or before the clock switch when the line needs one, so a line runs with the settings that it started with. With the block idle, it takes an image in the cycle after the image arrives. Status, counters and interrupts come back from the TDC domain within 40 ``hclk`` cycles of the event. A line's drops and ceiling hits reach ``DROPS``, DROP and SAT when the line is drained, within 40 ``hclk`` cycles of the drain's start.

Line sequence
-------------

With ``CTRL.ENABLE`` set, the sequencer runs lines back to back:

1. Take the latest settings image. If ``RANGE`` differs from the current source, switch the clock (`Clock switch`_).
2. Expose for ``L`` cycles.
3. Wait until every lane is idle and the coder has released the staging memories.
4. Drain (at most 280 cycles).
5. Start coding this line, and go on with the next line's exposure at once.

When the coder is not the bottleneck and no rescan is pending or running as the window closes, the next window opens at most 292 cycles after the previous one closed: 5 cycles for the last counted event to leave P4, 5 cycles of status and control flops, at most 280 for the drain and 2 for the gate latency. Otherwise the next window opens at most 287 cycles after every lane is idle. The drain of a line waits until the coder has finished the line before it.

The coder loads each plane from the staging memories in exactly 7 cycles, while it sends the plane before. A plane with *N* new bins takes max(7, 1 + *N* + *C*) cycles, where *C* (0 to 8) is the number of 32-bin groups that hold a bin significant before this plane: one cycle for the count, one for each index and one for each group's refinement bits. It takes longer only while the output queue is close to full (fewer than eight free entries as the coder sees them). An empty line (every mantissa 0) thus takes 512 planes of 7 cycles, and with ``rd_ready`` high its trailer enters the output queue at most 3,600 cycles after its coding starts.

Clearing ``ENABLE`` lets the line in progress finish, including its readout, and starts no new one. ``LINES`` counts a line when its trailer enters the output queue.

Clock switch
------------

The source changes only when a line starts, so with ``ENABLE`` 0 the multiplexers and ``STATUS.LONG`` keep their source (``clk_tdc_a`` after a TDC reset), whatever ``RANGE`` holds. The sequencer sends the new select to all nine multiplexers and starts the line only when all nine report the new source. Each multiplexer stops the old clock during its low phase and starts the new one, so its output never has a pulse under 500 ps. It settles on the new source within eight cycles of the slower clock. No transfer between a lane and the top is in flight during the switch. The coder may go on through a switch.

The clock tree between the pins and a multiplexer output delays rising and falling edges by different amounts, so one phase of every cycle reaches the output shorter than it left the pin. This duty-cycle distortion may take at most 40 ps from a 500 ps phase. Every high and low phase at a multiplexer output must therefore be at least 460 ps, and a phase made by a switch must be no shorter than the steady phases of the source.

The budget was derived from the final layouts of lane run 9 and top run 19 with ``make switch-dcd``, which sums the rising-edge and falling-edge delays of every cell and wire from each clock pin to each multiplexer output, taking the larger value of each delay at SS and the smaller at FF, as the timed switch simulation does. The largest distortion is 17.5 ps, at lane 6 from ``clk_tdc_b`` at SS, where the falling edge arrives 224.7 ps after the pin and the rising edge 207.2 ps. On every lane path 10.0 to 11.5 ps of it arises in the top's four buffers up to the lane's port (1.5 to 4 ps each), and most of the rest in the lane's port buffer (about 2.8 ps) and the merge OR cell (2 to 3 ps). The margin above it covers on-chip variation. Sign-off derates every delay by 5%, and because a rising and a falling edge are driven by different transistors, the two can move in opposite directions, which adds 5% of the sum of the two latencies (21.6 ps on that path). The measured 17.5 ps plus 21.6 ps is 39.1 ps, rounded up to 40 ps. At FF the same sum is at most 24.1 ps. The simulation's rounding of each delay to 1 ps falls inside the margin.

.. list-table:: Fall less rise latency from the pin to each multiplexer output, ps (lane run 9, top run 19)
   :header-rows: 1

   * - Output
     - SS, ``clk_tdc_a``
     - SS, ``clk_tdc_b``
     - FF, ``clk_tdc_a``
     - FF, ``clk_tdc_b``
   * - top
     - 9.4
     - 11.5
     - 2.7
     - 3.6
   * - ``u_lane0``
     - 15.0
     - 16.2
     - 7.3
     - 8.5
   * - ``u_lane1``
     - 14.9
     - 16.2
     - 7.2
     - 8.5
   * - ``u_lane2``
     - 16.2
     - 17.2
     - 8.5
     - 9.5
   * - ``u_lane3``
     - 16.2
     - 17.1
     - 8.5
     - 9.4
   * - ``u_lane4``
     - 16.3
     - 16.9
     - 8.7
     - 9.0
   * - ``u_lane5``
     - 16.3
     - 16.9
     - 8.8
     - 9.0
   * - ``u_lane6``
     - 15.6
     - 17.5
     - 8.0
     - 9.7
   * - ``u_lane7``
     - 15.6
     - 17.4
     - 8.0
     - 9.6

Every figure is positive, so the falling edge arrives later and the low phase is the shorter one. When a layout changes, run ``make switch-dcd`` again. It fails when a path's distortion plus its 5% derate is over the budget.

Resets
------

Each reset is asserted asynchronously. ``tdc_rst_n`` and ``rd_rst_n`` are released inside the block on the clocks that they clear. ``hresetn`` follows the AMBA convention: the system releases it on an ``hclk`` edge, and the slave takes it on ``hclk`` directly, so a transfer in the first cycle after the release is served. Hold each reset low for at least 50 ns, with every clock running. That covers 31 cycles of ``clk_tdc_b``, 15 of ``clk_rd`` and 10 of ``hclk``, which is enough for every synchronizer, pipeline and handshake that the reset clears. ``hclk`` and ``clk_rd`` may also run slower. Each reset must then last at least 10 ``hclk`` and 15 ``clk_rd`` cycles as well as 50 ns. The clock multiplexers come out of reset on ``clk_tdc_a``.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``tdc_rst_n``
     - Lanes, sequencer and coder restart. Histograms, staging memories and queued readout words are lost. Gates rise at the edge at which the reset acts and stay high during it. After it each lane clears its banks, the register side sends the whole settings image again, and lines start once both are done. A line being read out ends with the trailer ``32'h8000_0000``: the word being offered on the stream stays until it is taken, and the trailer follows it. Between lines nothing extra is sent. AHB accesses during the reset complete normally and go into the image. Status and interrupt events still on their way to the registers are lost, so an event in the last 40 ``hclk`` cycles before the assertion may not set its ``IRQ_STATUS`` bit.
   * - ``rd_rst_n``
     - The stream side restarts with ``rd_valid`` low. The output queue empties. A line being coded starts again from its first word, so the packetizer (which takes the same reset) sees only whole lines.
   * - ``hresetn``
     - Registers return to their reset values, and the whole image is sent again. RUNNING, LONG and READY of ``STATUS``, ``LINES`` and ``DROPS`` read 0 until the TDC side reports again, within 40 ``hclk`` cycles of the release. ``hresetn`` does not clear the counts of ``LINES`` and ``DROPS``. The line in progress finishes with its settings. The sequencer can still take a line at the first three TDC edges after the assertion, and its gates fall two cycles later, or after its clock switch. It takes none later until ``ENABLE`` is written 1.

A reset acts on its own domain's logic at the first edge of that domain's clock after the assertion, and outputs take their reset values there. In long range the reset first returns the multiplexers to ``clk_tdc_a``, and the outputs of the TDC side take their reset values at the first edge that they pass, at most five cycles of ``clk_tdc_a`` after the assertion. Each side of the output queue and of the settings and status transfer is reset on its own clock. It takes its own domain's reset at once and the other domain's reset through two flops on its own clock, so the other domain's reset acts there at the third edge of that clock. The queue's stream side takes ``tdc_rst_n`` on ``clk_rd`` and its coder side takes ``rd_rst_n`` on the TDC clock. The transfer's register side takes ``tdc_rst_n`` on ``hclk`` and its TDC side takes ``hresetn`` on the TDC clock.

The word *being offered* at a TDC reset is therefore the word on ``rd_data`` at the third ``clk_rd`` edge after the assertion (in silicon the third or the fourth, when the assertion meets an edge). Words taken before that edge are the cut line's own words. A line whose trailer enters the output queue up to the second TDC edge after ``rd_rst_n`` is asserted is lost, and is still counted in ``LINES``. A line whose trailer has not entered it by then is coded again from its first word and counted once. When ``rd_rst_n`` and ``tdc_rst_n`` overlap, the cut line is dropped without an abort trailer.

With ``scan_mode`` high and ``scan_en`` low, every flop of the block runs on ``scan_clk``, and the resets act at once without their synchronizers, so a tester can run the block's function at the scan clock. The gates are high and the AHB and stream ports behave in reset as in function.

No port takes a transfer while the logic behind it is in reset: ``rd_valid`` is low during ``rd_rst_n``, the AHB slave returns OKAY with ``hreadyout`` high and no effect during ``hresetn``, and events are ignored during ``tdc_rst_n``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two events on one bin in successive cycles, or two apart
     - Both counted, by forwarding.
   * - Events on two bins of one word (bins 4*w* to 4*w* + 3), one or two apart
     - Both counted, by forwarding the whole word.
   * - An event behind a rescan request
     - Thinned at the old exponent if thinned before the request took effect, and counted before the halving. Otherwise thinned at the new exponent and counted after the rescan.
   * - Rescan against queued events
     - The rescan owns both bank ports. Events wait in the queue, and the gate holds the die off.
   * - End of window during a pending or running rescan
     - The old queue entries are written, then the rescan runs. The drain waits for both.
   * - Drain against the coder on one staging memory
     - Never at once. The drain of line *N* + 1 starts after the coder has read all of line *N*.
   * - AHB write during a TDC reset
     - Completes into the image, which is sent after the reset.
   * - AHB write during a settings transfer
     - Completes. The image is sent again after the transfer, with the write in it.
   * - Status bit set by hardware and cleared by software in one cycle
     - Stays set.
