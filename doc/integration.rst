Kurtatsch-HCMP integration notes
================================

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. You place it on the logic die as one hard block, ``hcmp``, in ASAP7. It takes the events of 64 macro-pixels from the pixel die on its north edge and sends each coded line on a 32-bit readout stream on its south edge, beside its AHB-Lite registers and its clock pins. Inside, eight instances of the hardened lane ``hcmp_lane`` stand in a row under a strip of top rows along the north edge, and the top's own logic lies in a strip along the south edge, with each lane's staging memory in a notch in the lane's south-west corner. It is built for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The lane is signed off and the top is not (see `Estimates and open items`_). Every figure in this guide names the run that made it. The figures in this guide come from the hand-off of lane run 8 and top run 13, before the lanes were widened to 69.12 um and abutted (die 556.416 x 187.380 um in top run 14). The README gives the figures of lane run 9 and top run 14.

Views
-----

``make handoff`` builds the views of both levels from the final layouts, without running the flow again, into ``build/handoff/hcmp/`` and ``build/handoff/hcmp_lane/``. ``build/handoff/manifest.tsv`` lists every file with its level, corner, mode, size and SHA-256 checksum. When you receive a hand-off, ``make handoff-check HANDOFF_DIR=...`` reads every view back and compares each file with the manifest.

.. list-table:: Hand-off views (hand-off of lane run 8 and top run 13)
   :header-rows: 1

   * - File
     - Content
     - Size
   * - ``hcmp.gds``, ``hcmp_lane.gds``
     - layout, the top's with its lanes in it
     - 95.5 MB, 48.2 MB
   * - ``hcmp.lef``, ``hcmp_lane.lef``
     - abstract with pins, supply pins and obstructions
     - 136 kB, 38 kB
   * - ``hcmp_MODE_CORNER.lib``
     - timing view of the top, one for each mode and corner (9)
     - 0.56 MB each
   * - ``hcmp_lane_CORNER.lib``
     - timing view of the lane, all three modes in one view (3)
     - 0.51 MB each
   * - ``hcmp.v``, ``hcmp_lane.v``
     - gate-level netlist, the top's with eight instances of ``hcmp_lane``
     - 2.7 MB, 3.3 MB
   * - ``hcmp.pg.v``, ``hcmp_lane.pg.v``
     - the same netlist with ``VDD`` and ``VSS`` connected to every cell, lane and memory
     - 3.3 MB, 4.1 MB
   * - ``LEVEL_CORNER.spef``
     - extracted parasitics (3 for each level)
     - 44.2 MB top, 51.7 MB lane
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of each mode at each corner, with the clock insertion of that mode (9 for each level)
     - 0.35 to 0.38 MB top, 0.09 to 0.10 MB lane

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Voltage
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The timing views are written by OpenSTA's ``write_timing_model`` in one session for each view, so that the fast view never takes the slow corner's delays. The top's view times through its lanes, from their netlist and parasitics. The views hold no port drive and no global derate, so you apply the chip's own variation to them. The memories inside keep the 10% derate of their typical-only models. Each of the top's views holds the case analysis of its mode, so you must time each mode with its own view. The lane's view has arcs against all three of its clock pins, and the top selects among them.

Each constraint file is the mode's committed constraints as sign-off read them on the final layout, written back by the timer, so it needs no script of the project. Port delays count from the register nearest the mean clock arrival at that corner (``-reference_pin``), which is why every corner has a file of its own. Times are in ps and capacitances in fF.

Pins
----

Every signal pin is a shape on M5 at the die's north or south edge. Each pixel pin stands straight above the lane pin that it feeds, so the pins of pixel *k* lie above lane *k* / 8.

.. list-table:: Outline (top run 13)
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - 523.152 x 204.120 um
   * - lane *i*, lower left corner
     - x = 1.728 + 65.232 *i* um, y = 16.74 um
   * - lane outline
     - 63.072 x 185.220 um, with a notch of 21.06 x 43.2 um in its south-west corner
   * - signal pin shape
     - 0.024 x 0.24 um on M5

.. list-table:: Pin positions, x from the die's west edge (top run 13)
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
   * - ``pix_valid[63:0]``, ``pix_bin[511:0]``, ``pix_gate[63:0]``
     - north
     - 2.32 to 520.81, those of pixels 8 *i* to 8 *i* + 7 over lane *i*
   * - ``scan_mode``, ``scan_en``
     - south
     - 5.92, 12.35
   * - ``scan_in``, ``scan_out`` of lanes 0 to 3 (bits 0 to 15)
     - south
     - 18.73 to 217.36
   * - ``rd_rst_n``, ``rd_valid``, ``rd_last``, ``rd_ready``, ``rd_data[31:0]``
     - south
     - 222.06 to 257.10
   * - ``tdc_rst_n``
     - south
     - 258.06
   * - ``clk_rd``, ``clk_tdc_a``, ``scan_clk``, ``clk_tdc_b``, ``hclk``
     - south
     - 259.60, 260.56, 261.56, 262.57, 263.58
   * - ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``haddr``, ``hwdata``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - south
     - 265.07 to 356.08, in that order
   * - ``scan_in``, ``scan_out`` of lanes 4 to 7 (bits 16 to 31)
     - south
     - 359.63 to 502.09
   * - ``scan_in``, ``scan_out`` of the top's chains (bits 32 to 35)
     - south
     - 424.76 to 518.41

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power switch. Its supply pins are vertical M7 straps over the whole die's height, and you connect them from M8. Under them the top's grid joins each lane's M6 straps and each staging memory's M4 pins.

.. list-table:: Supply pins and power (lane run 8, top run 13)
   :header-rows: 1

   * - Quantity
     - Value
   * - M7 strap width
     - 0.544 um
   * - M7 strap pitch of each net
     - 10.8 um, ``VSS`` 0.864 um west of ``VDD``
   * - ``VDD`` pin shapes on M7
     - 55
   * - ``VSS`` pin shapes on M7
     - 48
   * - Power at TT on the sustained workload, whole block (estimate)
     - 548.9 mW
   * - of which each lane (estimate)
     - 62.67 mW

The specification allows 3% static drop on each rail. The block uses all of it: 2% belongs to the lane's grid and 1% to the top's grid, since their drops add. Both analyses take the supply pins as ideal sources, so the chip's grid must deliver ``VDD`` and ``VSS`` to the M7 straps with no drop that the block would have to absorb. Any drop of the chip's grid comes on top of the figures below and belongs to the chip's own budget.

.. list-table:: Static drop at 0.70 V (estimate)
   :header-rows: 1

   * - Grid
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - lane, from its M6 pins
     - 2%
     - 1.02% (7.14 mV)
     - 1.47% (10.3 mV)
     - lane run 8
   * - top, from its M7 pins to the lanes' pins and the top's cells
     - 1%
     - 1.28% (8.97 mV)
     - 1.09% (7.66 mV)
     - top run 13

The top's drop misses its 1% on both rails, with the worst point inside lane 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Use
   * - ``clk_tdc_a``
     - 1.0 ns
     - TDC clock in short range (``short`` mode)
   * - ``clk_tdc_b``
     - 1.6 ns
     - TDC clock in long range (``long`` mode), asynchronous to ``clk_tdc_a``
   * - ``clk_rd``
     - 3.2 ns
     - readout stream, asynchronous
   * - ``hclk``
     - 5.0 ns
     - AHB-Lite registers, asynchronous
   * - ``scan_clk``
     - 10 ns
     - scan shift only (``shift`` mode)

Nine glitch-free multiplexers, one in each lane and one in the top, pass ``clk_tdc_a`` or ``clk_tdc_b`` to the lanes and the top's TDC logic, which form one synchronous domain. Behind a test multiplexer, ``scan_clk`` replaces every clock in test mode.

The table gives the insertion from each clock pin to the clock pins of the registers and memories behind it, rising edge, on the final layout with extracted parasitics. It is measured with the drive that sign-off assumes at the pin (``BUFx4_ASAP7_75t_R``) and without derates. Each constraint file repeats the rows of its mode. Port delays count from the mean clock arrival at the block's registers, so you balance the chip's registers that exchange data with the block to the mean insertion of the pin that clocks them. The timing views' clock tree paths count from an ideal edge at the pin, without that drive, so they differ a little from the table.

.. list-table:: Clock insertion in ps, min / mean / max (hand-off of lane run 8 and top run 13)
   :header-rows: 1

   * - Pin
     - Mode
     - Sinks
     - SS
     - TT
     - FF
   * - ``clk_tdc_a``, behind the multiplexers
     - ``short``
     - 35,543
     - 490.2 / 553.1 / 731.3
     - 362.4 / 428.5 / 579.6
     - 293.9 / 360.4 / 497.9
   * - ``clk_tdc_b``, behind the multiplexers
     - ``long``
     - 35,543
     - 491.1 / 542.8 / 732.2
     - 363.8 / 420.3 / 580.9
     - 295.5 / 353.6 / 499.6
   * - ``clk_tdc_a``, the multiplexers' own flops
     - ``short``
     - 47
     - 105.9 / 568.7 / 667.5
     - 87.2 / 450.2 / 530.6
     - 78.0 / 384.7 / 454.3
   * - ``clk_tdc_b``, the multiplexers' own flops
     - ``long``
     - 45
     - 91.4 / 230.3 / 250.5
     - 73.6 / 185.0 / 202.1
     - 65.0 / 160.7 / 176.0
   * - ``clk_rd``
     - ``short``, ``long``
     - 59
     - 267.9 / 269.1 / 270.2
     - 198.2 / 199.3 / 200.5
     - 160.0 / 161.3 / 162.6
   * - ``hclk``
     - ``short``, ``long``
     - 225
     - 219.0 / 230.0 / 235.4
     - 157.9 / 167.5 / 172.9
     - 124.5 / 133.2 / 138.5
   * - ``scan_clk``
     - ``shift``
     - 35,827
     - 264.4 / 491.1 / 703.4
     - 203.3 / 391.8 / 566.9
     - 169.2 / 337.6 / 493.2
   * - lane's ``clk_tdc_a``, from the lane's pin
     - ``short``
     - 4,002
     - 381.4 / 397.5 / 421.7
     - 285.6 / 299.3 / 316.1
     - 232.7 / 245.1 / 259.4
   * - lane's ``clk_tdc_b``, from the lane's pin
     - ``long``
     - 4,002
     - 375.8 / 391.9 / 416.1
     - 281.9 / 295.6 / 312.3
     - 229.8 / 242.1 / 256.4
   * - lane's ``scan_clk``, from the lane's pin
     - ``shift``
     - 4,002
     - 289.7 / 305.7 / 329.9
     - 218.8 / 232.5 / 249.3
     - 179.6 / 192.0 / 206.2

The specification limits the insertion to 600 ps and the skew to 100 ps across lanes and top. The whole block misses both. In the table the spread behind the multiplexers is about 240 ps at SS, while a lane alone stays within 40 ps.

Clock switch
------------

Software selects the range in ``CTRL.RANGE``, and the block's sequencer switches only between lines. It sends the new select to all nine multiplexers and starts the next line only when all nine report the new source. Each multiplexer stops the old clock during its low phase and starts the new one, so no output pulse is shorter than 500 ps, and it settles on the new source within eight cycles of the slower clock (12.8 ns). Both TDC clocks must run while a switch is in progress, because each source's enable passes through two flops on the other source. The multiplexers come out of reset on ``clk_tdc_a``.

.. list-table:: Clock-switch simulation of both final netlists (lane run 8, top run 13)
   :header-rows: 1

   * - Item
     - Result
   * - switches, A to B and B to A
     - 12 and 12, with requests near every edge of both clocks
   * - shortest phase at any multiplexer output
     - 0.500 ns, none shorter
   * - longest settling on the new source
     - 9.246 ns
   * - line starts with all nine multiplexers on one source
     - 24 of 24

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Released
   * - ``tdc_rst_n``
     - lanes, sequencer, coder and the clock multiplexers
     - inside the block on the TDC clock, the multiplexers on ``clk_tdc_a``
   * - ``rd_rst_n``
     - the readout side and the output queue
     - inside the block on ``clk_rd``
   * - ``hresetn``
     - the registers
     - by the system on an ``hclk`` edge, as AMBA requires

Each reset is active low and asserted asynchronously. You must hold it low for at least 50 ns with every clock running, which covers 16 cycles of ``clk_tdc_b``, 15 of ``clk_rd`` and 10 of ``hclk``. No order between the three is required, and each may be asserted alone. When ``rd_rst_n`` and ``tdc_rst_n`` overlap, a line that was cut is dropped without its abort trailer. After ``tdc_rst_n`` every lane clears its banks in 64 cycles, and lines start once the settings have been sent again, which ``STATUS.READY`` shows.

Scan
----

The block has 36 muxed-D chains, each inside one clock tree. You shift them with ``scan_mode`` and ``scan_en`` high, ``clk_tdc_a`` and ``clk_tdc_b`` held low, and ``scan_clk`` at up to 100 MHz. ``scan_mode`` high with ``scan_en`` low runs every flop on ``scan_clk`` for capture. The reset synchronizers and the multiplexers' select flops are left out of the chains.

.. list-table:: Chains (lane run 8, top run 13)
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Clock tree
     - Length (flops)
   * - 4 *i* to 4 *i* + 3
     - lane *i*, four chains
     - the lane's test multiplexer
     - 996 each
   * - 32, 33
     - top
     - the top's TDC tree
     - 1,757 and 1,756
   * - 34
     - top
     - ``hclk`` tree
     - 223
   * - 35
     - top
     - ``clk_rd`` tree
     - 55

A load of the longest chain therefore takes 1,757 cycles of ``scan_clk``. The shift simulation passed on every chain of both final netlists and of the whole block (``make signoff`` of lane run 8 and top run 13).

Port budgets
------------

The constraint files give the part of each cycle that belongs to the chip, as input and output delays counted from the clock at the block's mean register. For an input, the chip's launch and wires may take up to the input delay after that edge. For an output, the chip's wires and capture may take up to the output delay before the next edge. Every minimum delay is 0 ps, so the chip must also keep each port's hold. Sign-off assumes a ``BUFx4_ASAP7_75t_R`` driving every input and a 4 fF load on every output.

.. list-table:: Delays outside the block, in ps of the clock's period
   :header-rows: 1

   * - Ports
     - Clock
     - ``short``
     - ``long``
     - ``shift``
   * - ``pix_valid``, ``pix_bin`` in, ``pix_gate`` out
     - TDC clock
     - 650 of 1,000
     - 1,040 of 1,600
     - 4,000 of 10,000
   * - ``rd_ready`` in, ``rd_data``, ``rd_valid``, ``rd_last`` out
     - ``clk_rd``
     - 1,440 of 3,200
     - 1,440 of 3,200
     - 4,000 of 10,000
   * - AHB-Lite inputs and outputs, ``irq``
     - ``hclk``
     - 2,500 of 5,000
     - 2,500 of 5,000
     - 4,000 of 10,000
   * - ``scan_in`` in, ``scan_out`` out
     - ``scan_clk``
     - held low, not read
     - held low, not read
     - 4,000 of 10,000
   * - ``tdc_rst_n``, ``rd_rst_n``, ``hresetn``
     - none
     - asynchronous
     - asynchronous
     - 4,000 of 10,000

Layers over the block
---------------------

The abstract blocks M1 to M7 over the whole die. You may route the chip's signals and grid over the block on M8, M9 and Pad, and reach the pins on M5 from outside the die's edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
   * - M1, M2
     - cell rails of the lanes and the top
   * - M2 to M5
     - signals of the lanes and the top, and the signal pins on M5
   * - M5, M6
     - supply straps of the lanes and of the top's own rows
   * - M6, M7
     - top signals, which cross the lanes on these layers
   * - M7
     - the block's supply straps, which are its supply pins
   * - M8, M9, Pad
     - free for the chip

The lane's own abstract blocks M1 to M5 over its notched outline, which it also gives on the OVERLAP layer, and leaves M6 open but for its supply pins.

How the views were checked
--------------------------

``make handoff`` read every view back in the hand-off of lane run 8 and top run 13, and all 264 items passed. Every Liberty view holds the netlist's ports and setup and clock-to-output arcs against each clock pin of its mode, and its mean clock-to-output falls from SS to TT to FF. Every abstract has the die's size, a pin for every port and both supply pins. The netlist, parasitics and constraints of each level, mode and corner load in one timer without a warning. With the lane by its view at the top, that timer gives the same worst setup and hold slack as sign-off in all 18 cases, for example +28.2 ps setup in the lane and -99.2 ps setup in the top at SS in ``short``.

Estimates and open items
------------------------

The following rest on estimates:

* The banks (``fakeregfile_64x64``) and staging memories (``fakeram_256x64``) have typical-only Liberty views, which every corner reads with a 10% derate. Their abstracts have no layout, so they are empty cells in both GDS files, and you must merge the memories' own layouts. Power and static drop take the power that their views state.
* The top's sign-off times its lanes through the lane's Liberty views, so its slack figures are estimates. The top's hand-off views time through the lanes' netlists and parasitics instead.
* ASAP7 has one set of extraction rules, so the three parasitics files of a level are one extraction, and only the cells differ between corners.
* The kit's Verilog cell models have no supply pins, so a simulation of the netlist with supplies needs models that have them.

The top is not signed off. Sign-off of top run 13 and the project's own checks on the same layout leave these open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (top run 13)
     - Limit
   * - setup at SS in ``short``
     - -99.2 ps on 577 endpoints
     - 0 ps
   * - setup at SS in ``short``, top and lanes timed flat
     - -102.2 ps on 605 endpoints
     - 0 ps
   * - hold at FF
     - -4.1 ps on 1 endpoint
     - 0 ps
   * - output hold in ``shift``
     - -100.9 ps on 69 of 169 ports
     - 0 ps
   * - insertion and skew of the whole block at SS, with the 5% derate
     - 767.9 ps and 253.2 ps
     - 600 ps and 100 ps
   * - clock slew at TT
     - 121.7 ps on 26 pins
     - 60 ps
   * - slew on the ``scan_mode`` buffer's net and the copied clock gates' test enables
     - up to 2.43 ns at SS
     - the cells' limits
   * - static drop of the top's grid
     - 1.28% on ``VDD``, 1.09% on ``VSS``
     - 1%
   * - outline
     - 523.152 x 204.120 um (2.56 : 1)
     - about 3 : 1
