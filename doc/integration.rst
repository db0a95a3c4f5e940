Kurtatsch-HCMP integration notes
================================

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. You place it on the logic die as one hard block, ``hcmp``, in ASAP7. It takes the events of 64 macro-pixels from the pixel die on its north edge and sends each coded line on a 32-bit readout stream on its south edge, beside its AHB-Lite registers and its clock pins. Inside, eight instances of the hardened lane ``hcmp_lane`` stand in a row and abut, under a strip of top rows along the north edge. The top's own logic lies in a strip along the south edge, and each lane's staging memory stands in a notch in the lane's south-west corner, 0.24 um clear of the notch's west edge. The block is built for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

This guide describes the design of commit ed8d274 and later, in which the five faults that release 1.1 had at its ports are mended, laid out as lane run 11 and top run 27 (run records "Port faults of release 1.1", "Top outline and skew: top run 24", "Top ECO: top runs 25 and 26" and "Clock trunk guides: top run 27"). Its sections on pins, clocks, the clock switch and resets describe that design. The lane is signed off; the top's sign-off is given in `Estimates and open items`_. A table or figure that names release 1.1 (commit 334dc1c: lane run 10 and top run 22, run record "Release 1.1 run") gives that release's measured figures, which the hand-off of the present layouts has not replaced in this guide; the note under the outline table says where the present layouts differ. Since release 1.0 (commit 1cf44ab, lane run 9 and top run 16) the lane's timing views, and the lane's views in the hand-off, limit the slew at each lane input (60 ps at the pixel inputs, 200 ps elsewhere), and every stage of the flow gives the same layout from the same files.

Views
-----

``make handoff`` builds the views of both levels from the final layouts, without running the flow again, into ``build/handoff/hcmp/`` and ``build/handoff/hcmp_lane/``. ``build/handoff/manifest.tsv`` lists every file with its level, corner, mode, size and SHA-256 checksum. When you receive a hand-off, ``make handoff-check HANDOFF_DIR=...`` reads every view back and compares each file with the manifest.

.. list-table:: Hand-off views (hand-off of release 1.1)
   :header-rows: 1

   * - File
     - Content
     - Size
   * - ``hcmp.gds``, ``hcmp_lane.gds``
     - layout, the top's with its lanes in it
     - 99.1 MB, 48.2 MB
   * - ``hcmp.lef``, ``hcmp_lane.lef``
     - abstract with pins, supply pins and obstructions
     - 141 kB, 37 kB
   * - ``hcmp_MODE_CORNER.lib``
     - timing view of the top, one for each mode and corner (9)
     - 0.56 to 0.57 MB each
   * - ``hcmp_lane_CORNER.lib``
     - timing view of the lane, all three modes in one view (3), with a slew limit on every data input
     - 0.52 MB each
   * - ``hcmp.v``, ``hcmp_lane.v``
     - gate-level netlist, the top's with eight instances of ``hcmp_lane``
     - 2.8 MB, 3.3 MB
   * - ``hcmp.pg.v``, ``hcmp_lane.pg.v``
     - the same netlist with ``VDD`` and ``VSS`` connected to every cell, lane and memory
     - 3.5 MB, 4.1 MB
   * - ``LEVEL_CORNER.spef``
     - extracted parasitics (3 for each level)
     - 48.4 MB top, 51.7 MB lane
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of each mode at each corner, with the clock insertion of that mode (9 for each level)
     - 0.35 to 0.37 MB top, 95 to 103 kB lane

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

The timing views are written by OpenSTA's ``write_timing_model`` in one session for each view, so that the fast view never takes the slow corner's delays. The top's view times through its lanes, from their netlist and parasitics. The views hold no port drive and no global derate, so you apply the chip's own variation to them. The memories inside keep the 10% derate of their typical-only models. Each of the top's views holds the case analysis of its mode, so you must time each mode with its own view. The lane's view has arcs against all three of its clock pins, and the top selects among them. Every data input of the lane's view carries a ``max_transition`` (60 ps on the pixel inputs, 200 ps on the others), and its setup constraints are found with that slew at the input, as in the views that the top was built and signed off with; hold constraints are found at no input slew.

Each constraint file is the mode's committed constraints as sign-off read them on the final layout, written back by the timer, so it needs no script of the project. Port delays count from the register nearest the mean clock arrival at that corner (``-reference_pin``), which is why every corner has a file of its own. Times are in ps and capacitances in fF.

Pins
----

Every signal pin is a shape on M5 at the die's north or south edge. Each pixel pin stands straight above the lane pin that it feeds, so the pins of pixel *k* lie above lane *k* / 8.

.. list-table:: Outline (release 1.1, the same as top runs 16 to 22)
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - 556.416 x 187.380 um
   * - lane *i*, lower left corner
     - x = 1.728 + 69.12 *i* um, y = 16.2 um, with no gap between lanes
   * - lane outline
     - 69.120 x 169.020 um, with a notch of 21.06 x 43.2 um in its south-west corner
   * - signal pin shape
     - 0.024 x 0.24 um on M5

The layouts after release 1.1 differ. In lane run 11 the lane is 169.560 um high, and in top run 24 the die is 553.824 x 188.730 um with lane *i* at x = 0.432 + 69.12 *i* um and y = 17.01 um, so every pin below lies 1.296 um further west.

.. list-table:: Pin positions, x from the die's west edge (release 1.1, the same as top runs 14 to 22)
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
   * - ``pix_valid[63:0]``, ``pix_bin[511:0]``, ``pix_gate[63:0]``
     - north
     - 2.36 to 554.03, those of pixels 8 *i* to 8 *i* + 7 over lane *i*
   * - ``scan_mode``, ``scan_en``
     - south
     - 6.16, 13.07
   * - ``scan_in``, ``scan_out`` of lanes 0 to 3 (bits 0 to 15)
     - south
     - 19.98 to 233.77
   * - ``rd_rst_n``, ``rd_valid``, ``rd_last``, ``rd_ready``, ``rd_data[31:0]``
     - south
     - 238.72 to 273.71
   * - ``tdc_rst_n``
     - south
     - 274.72
   * - ``clk_rd``, ``clk_tdc_a``, ``scan_clk``, ``clk_tdc_b``, ``hclk``
     - south
     - 276.20, 277.21, 278.22, 279.23, 280.19
   * - ``hresetn``, ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``haddr``, ``hwdata``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - south
     - 281.68 to 372.73, in that order
   * - ``scan_in``, ``scan_out`` of lanes 4 to 7 (bits 16 to 31)
     - south
     - 376.43 to 533.48
   * - ``scan_in``, ``scan_out`` of the top's chains (bits 32 to 35)
     - south
     - 448.24 to 551.44

East of ``irq`` the scan inputs of lanes 4 to 7 come first, then the top's scan inputs, and then the scan outputs in the same order.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power switch. Its supply pins are vertical M7 straps over the whole die's height, and you connect them from M8. Under them the top's grid joins each lane's M6 straps and each staging memory's M4 pins.

.. list-table:: Supply pins and power (release 1.1)
   :header-rows: 1

   * - Quantity
     - Value
   * - M7 strap width
     - 0.544 um
   * - M7 strap pitch of each net
     - 5.4 um, ``VSS`` 0.864 um west of ``VDD``
   * - ``VDD`` pin shapes on M7
     - 102
   * - ``VSS`` pin shapes on M7
     - 103
   * - Power at TT on the sustained workload, whole block (estimate)
     - 549.1 mW
   * - of which each lane (estimate)
     - 62.6 mW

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
     - 1.36% (9.49 mV)
     - 1.22% (8.54 mV)
     - lane run 10
   * - top, from its M7 pins to the lanes' pins and the top's cells
     - 1%
     - 0.785% (5.49 mV)
     - 0.746% (5.22 mV)
     - top run 22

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

Nine glitch-free multiplexers, one in each lane and one in the top, pass ``clk_tdc_a`` or ``clk_tdc_b`` to the lanes and the top's TDC logic, which form one synchronous domain. Behind a test multiplexer, ``scan_clk`` replaces every clock in test mode. The three TDC-side clocks enter at the middle of the south edge and run in matched trunks along the south strip to the nine multiplexers. The ``clk_tdc_b`` trunk runs on M6 with M5 and M7 risers; the other two take the layers that the global router gives them, from M2 up. The top's own multiplexer drives a trunk of the same shape to eight taps, one over each lane's part of the strip.

The table gives the insertion from each clock pin to the clock pins of the registers and memories behind it, rising edge, on the final layout with extracted parasitics. It is measured with the drive that sign-off assumes at the pin (``BUFx4_ASAP7_75t_R``) and without derates. Each constraint file repeats the rows of its mode. Port delays count from the mean clock arrival at the block's registers, so you balance the chip's registers that exchange data with the block to the mean insertion of the pin that clocks them. The timing views' clock tree paths count from an ideal edge at the pin, without that drive, so they differ a little from the table.

.. list-table:: Clock insertion in ps, min / mean / max (hand-off of release 1.1)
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
     - 430.3 / 452.0 / 484.3
     - 331.7 / 355.2 / 381.9
     - 278.9 / 303.1 / 327.6
   * - ``clk_tdc_b``, behind the multiplexers
     - ``long``
     - 35,543
     - 426.8 / 448.2 / 476.8
     - 328.4 / 352.1 / 374.3
     - 275.9 / 300.3 / 320.4
   * - ``clk_tdc_a``, the multiplexers' own flops
     - ``short``
     - 47
     - 58.9 / 536.6 / 629.9
     - 45.0 / 423.8 / 499.2
     - 38.4 / 362.2 / 427.5
   * - ``clk_tdc_a``, the multiplexers' own flops
     - ``long``
     - 7
     - 58.9 / 59.6 / 60.0
     - 45.0 / 45.7 / 46.1
     - 38.4 / 39.1 / 39.5
   * - ``clk_tdc_b``, the multiplexers' own flops
     - ``long``
     - 45
     - 58.5 / 208.9 / 231.9
     - 44.5 / 167.4 / 186.9
     - 37.8 / 145.7 / 163.3
   * - ``clk_tdc_b``, the multiplexers' own flops
     - ``short``
     - 5
     - 58.5 / 58.8 / 59.0
     - 44.5 / 44.9 / 45.1
     - 37.8 / 38.1 / 38.4
   * - ``clk_rd``
     - ``short``, ``long``
     - 59
     - 507.5 / 509.2 / 510.8
     - 383.9 / 385.2 / 386.6
     - 315.1 / 316.4 / 317.6
   * - ``hclk``
     - ``short``, ``long``
     - 225
     - 450.1 / 456.7 / 462.2
     - 336.7 / 342.0 / 346.9
     - 273.7 / 278.4 / 283.0
   * - ``scan_clk``
     - ``shift``
     - 35,827
     - 390.8 / 410.8 / 464.1
     - 305.7 / 324.7 / 360.6
     - 260.2 / 278.5 / 304.7
   * - lane's ``clk_tdc_a``, from the lane's pin
     - ``short``
     - 4,002
     - 296.6 / 312.6 / 335.0
     - 225.8 / 240.3 / 257.1
     - 187.0 / 200.5 / 215.1
   * - lane's ``clk_tdc_b``, from the lane's pin
     - ``long``
     - 4,002
     - 293.7 / 309.7 / 332.1
     - 223.9 / 238.4 / 255.2
     - 185.4 / 199.0 / 213.6
   * - lane's ``scan_clk``, from the lane's pin
     - ``shift``
     - 4,002
     - 258.1 / 274.1 / 296.5
     - 197.3 / 211.9 / 228.7
     - 164.0 / 177.6 / 192.2

The specification limits the insertion to 600 ps and the skew to 100 ps over the flops and memories behind the nine multiplexers, across lanes and top. The multiplexers' own flops lie outside that domain and are timed as the select crossing. With the 5% derate of sign-off, ``make LEVEL=hcmp clock-check`` on the release layouts finds the whole block within both limits in every mode and corner. Without derates, the spread behind the multiplexers in the table above is 54.0 ps at SS in ``short``, and a lane alone stays within 39 ps.

.. list-table:: Insertion and skew in ps behind the multiplexers, with the 5% derate (release 1.1)
   :header-rows: 1

   * - Scope
     - Mode
     - Corner
     - Insertion
     - Skew
   * - whole block
     - ``short``
     - SS
     - 508.5
     - 56.6
   * - whole block
     - ``long``
     - SS
     - 500.6
     - 52.5
   * - whole block
     - ``short``
     - TT
     - 401.0
     - 52.7
   * - whole block
     - ``short``
     - FF
     - 343.9
     - 51.1
   * - lane alone
     - ``short``
     - SS
     - 351.8
     - 40.3

Clock switch
------------

Software selects the range in ``CTRL.RANGE``, and the block's sequencer switches only when it starts a line, so with ``ENABLE`` 0 the multiplexers keep their source whatever ``RANGE`` holds. It sends the new select to all nine multiplexers and starts the next line only when all nine report the new source. Each multiplexer stops the old clock during its low phase and starts the new one, so no output pulse is shorter than 500 ps, and it settles on the new source within eight cycles of the slower clock (12.8 ns). Both TDC clocks must run while a switch is in progress, because each source's enable passes through two flops on the other source. The multiplexers come out of reset on ``clk_tdc_a``.

.. list-table:: Clock-switch simulation without delays, on the final netlists of release 1.1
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

With the delays of the same layouts (timed clock-switch simulation of release 1.1, at SS and FF, 18 of 18 items), the steady low phase at the lane multiplexers' outputs is 483 to 487 ps at SS and 488 to 491 ps at FF, and at the top's own multiplexer 488 ps and 496 ps, because falling edges reach the multiplexers up to 17.0 ps (SS) after rising ones, 9.5 to 11.7 ps of it in the top's buffers between each clock pin and a lane's port. Each output is held to 460 ps, 500 ps less the specification's duty-cycle distortion budget of 40 ps; the largest distortion with its derate is 38.9 ps at SS. No phase made by a switch was shorter than the steady ones, and every multiplexer settled within 9.384 ns at SS and 9.317 ns at FF. The block therefore misses the 500 ps pulse target by 17 ps at SS, from its clock trees, not from a switch.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Released
   * - ``tdc_rst_n``
     - lanes, sequencer, coder, output queue, settings and status transfer, and the clock multiplexers
     - inside the block on the TDC clock, the multiplexers on ``clk_tdc_a``
   * - ``rd_rst_n``
     - the readout side and the output queue
     - inside the block on ``clk_rd``
   * - ``hresetn``
     - the registers and the settings and status transfer
     - by the system on an ``hclk`` edge, as AMBA requires

Each reset is active low and asserted asynchronously. You must hold it low for at least 50 ns with every clock running, which covers 31 cycles of ``clk_tdc_b``, 15 of ``clk_rd`` and 10 of ``hclk``. If you run ``hclk`` or ``clk_rd`` slower, each reset must also last at least 10 ``hclk`` and 15 ``clk_rd`` cycles. Each side of the output queue and of the settings and status transfer is reset on its own clock, and takes the other domain's reset through two flops on that clock. In long range ``tdc_rst_n`` first returns the multiplexers to ``clk_tdc_a``, and the outputs of the TDC side take their reset values at the first edge that they pass, at most five cycles of ``clk_tdc_a`` after the assertion. No order between the three is required, and each may be asserted alone. When ``rd_rst_n`` and ``tdc_rst_n`` overlap, a line that was cut is dropped without its abort trailer. After ``tdc_rst_n`` every lane clears its banks in 64 cycles, and lines start once the settings have been sent again, which ``STATUS.READY`` shows.

Scan
----

The block has 36 muxed-D chains, each inside one clock tree. You shift them with ``scan_mode`` and ``scan_en`` high, ``clk_tdc_a`` and ``clk_tdc_b`` held low, and ``scan_clk`` at up to 100 MHz. ``scan_mode`` high with ``scan_en`` low runs every flop on ``scan_clk`` for capture. The reset synchronizers and the multiplexers' select flops are left out of the chains.

.. list-table:: Chains (release 1.1)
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

A load of the longest chain therefore takes 1,757 cycles of ``scan_clk``. The shift simulation passed 8 of 8 items at each level on the final netlists of release 1.1, and the flat simulation of the whole block, with the lanes' chains and the top's together, 72 of 72.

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

``make handoff HANDOFF_JOBS=3 THREADS=1`` read every view back in the hand-off of release 1.1 (from the sign-off folders of its release run), and all 280 items passed in 1,967 s. Every Liberty view holds the netlist's ports and setup and clock-to-output arcs against each clock pin of its mode, and its mean clock-to-output falls from SS to TT to FF. The lane's views also pass the read-back of the lane's views for the top: arcs of every port group against each clock pin, and a ``max_transition`` on each of the 121 data inputs. Every abstract has the die's size, a pin for every port and both supply pins. The netlist, parasitics and constraints of each level, mode and corner load in one timer without a warning. With the lane by its view at the top, that timer gives the same worst setup and hold slack as sign-off in all 18 cases, for example +18.8 ps setup in the lane and +16.1 ps setup in the top at SS in ``short``, and +8.5 ps hold in the top at FF. In the hand-off of top run 18, whose lane views had no slew limit, the top's setup at FF in ``short`` read +201.1 ps against sign-off's +183.0 ps.

Estimates and open items
------------------------

The following rest on estimates:

* The banks (``fakeregfile_64x64``) and staging memories (``fakeram_256x64``) have typical-only Liberty views, which every corner reads with a 10% derate. Their abstracts have no layout, so they are empty cells in both GDS files, and you must merge the memories' own layouts. Power and static drop take the power that their views state.
* The top's sign-off times its lanes through the lane's Liberty views, so its slack figures are estimates. The top's hand-off views time through the lanes' netlists and parasitics instead.
* ASAP7 has one set of extraction rules, so the three parasitics files of a level are one extraction, and only the cells differ between corners.
* The kit's Verilog cell models have no supply pins, so a simulation of the netlist with supplies needs models that have them.

The lane is signed off: the release run gave SIGNOFF PASS with 29 checks on lane run 10, and so did ``signoff run --release``.

On the present layouts (lane run 11 and top run 27, run record "Clock trunk guides: top run 27") the lane gives SIGNOFF PASS with 28 checks, and the top SIGNOFF OPEN with 28 checks passed and ``macros`` alone open: setup +29.9 ps at SS in ``short``, hold +6.6 ps at FF in ``shift`` and +8.1 ps in ``short`` and ``long``, no pin over a slew or capacitance limit (worst lane input 196.7 ps against 200 ps). Flat timing of both levels passes (setup +12.0 ps at SS on a pixel input into lane 0, hold +8.1 ps at FF), and the clock trees' duty-cycle distortion is at most 16.23 ps at SS, 37.65 ps derated against the 40 ps budget. The timed clock-switch simulation of these layouts passes 18 of 18 items: shortest phase 0.483 ns at SS and 0.493 ns at FF against 0.460 ns, every multiplexer settled within 9.381 ns; the 500 ps target is missed by 17 ps at SS, as in release 1.1. The paragraphs below give release 1.1's figures.

The top is not signed off. Its sign-off in the release run gives SIGNOFF OPEN with 29 checks passed and one open, and ``signoff run --release`` fails on that one alone, the macro overlap below; every timing item in every mode and corner, the slew and capacitance limits, static drop, DRC and LVS passed. The project's own checks on the same layout pass too, flat timing of both levels among them. The margins that they leave are thin in places:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (release 1.1)
     - Limit
   * - setup at SS in ``short``, sign-off
     - +16.1 ps, a pixel input into lane 3 (``pix_bin[204]``); flat timing reads +14.9 ps on the same path
     - 0 ps
   * - hold at FF, sign-off
     - +8.5 ps in every mode, inside the coder's scan chain (``u_coder.word[45]_reg/SI``)
     - 0 ps
   * - hold at FF, top and lanes timed flat
     - +8.5 ps on the same path
     - 0 ps
   * - macro overlap in the sign-off tool
     - 8 overlaps, one at each lane's notch
     - no overlap

The pixel inputs' budget counts from the mean clock arrival of the block's registers, and the lanes in the middle of the row get their clock latest from the top's trunk. Each pixel input therefore has a small window between hold at FF and setup at SS at the lane pin, and the cell in front of each of the top's port buffers spends that window on hold (see the port budgets above: every minimum delay is 0 ps, so the chip's own pixel wires must keep that hold).

The macro overlap is a fault of the tool. It compares bounding boxes, so it counts each staging memory in its lane's notch as an overlap. The project's own check compares the lanes' notched outlines instead and finds no overlap on the final layout. Because of it, the sign-off tool can give the top no better verdict than SIGNOFF OPEN.
