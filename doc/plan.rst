Kurtatsch-HCMP design plan
==========================

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. One block serves the 64 macro-pixels of a line-scanned row. It counts every pixel's time-of-flight histogram during a line's exposure, normalizes it to 8-bit mantissas, and sends it as bit-planes on a 32-bit readout stream that stops at the line's bit budget. It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as eight hardened lanes (``hcmp_lane``) and a top (``hcmp``). What you see at the ports and registers is specified in the interface document, and the lane's own ports in the lane partition document. This plan gives the structure, clocking, floorplan and budgets behind them.

Line phases
-----------

A line has three phases. During exposure every lane counts the events of its eight pixels into their histograms. At the end of exposure each lane drains its histograms into its own staging memory at the top. While the next line is exposed, the top's coder reads the staging memories and sends the coded line on the readout stream. The drain of a line waits until the coder has finished the line before it, so a late readout makes the lanes wait between lines with their gates high and never shortens an exposure.

Lane
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``lane_clock``
     - glitch-free A/B multiplexer and scan test multiplexer
   * - ``lane_ports``
     - port flops of the events (P0) and of the gates, at the north edge
   * - ``pixel_hist`` (one per pixel)
     - thinning, queue, read-modify-write pipeline P1 to P4, rescan, running maximum, exponent, hold flag
   * - ``bank_ram`` (one per pixel)
     - wrapper of the 64 x 64 two-clock bank ``fakeregfile_64x64``
   * - ``lane_lfsr``
     - three xorshift generators that give every pixel its thinning and rounding bits
   * - ``lane_drain``
     - normalization, transpose of two pixels side by side, drain link
   * - ``lane_ctrl``
     - window, line state, bank clear after reset, status

An event goes through five stages. P0 is the port flop. In P1 the event is thinned with the pixel's exponent and goes to the queue or straight on. In P2 its word address goes to the bank and is compared with the words of the two events ahead. In P3 the read word, or the forwarded word of the event one or two ahead, has its 16-bit counter incremented and merged back. In P4 the word is written under the counter's mask. The P3 to P3 forward is the design's one-cycle loop, and there are 64 of them.

A rescan is requested when a counter reaches the threshold *T*, 16 below the ceiling. Events thinned from the next cycle on take the new exponent and wait. Events already past thinning are written first, so each event counts once at the weight at which it was thinned. The rescan then halves the bank with random rounding in 66 cycles and recomputes the maximum. The gate of a pixel rises while its queue and thinning stage hold more than two events. The flag is late by one event at most, and five more can still arrive after it rises (the event in P0, two driven before the die sees the gate, and two in the die's response), which fills the eight entries exactly.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``top_clock``
     - the ninth glitch-free multiplexer, and the test multiplexers of the top's TDC, ``clk_rd`` and ``hclk`` trees
   * - ``reset_sync``
     - a reset synchronizer for each domain
   * - ``reset_join``
     - reset synchronizer for a circuit read by two domains (each side of ``out_fifo`` and ``cfg_sync``), which asserts at once on its own domain's reset, takes the other domain's reset through two flops on its own clock, and in scan mode passes both resets at once
   * - ``ahb_regs``
     - AHB-Lite slave, registers and interrupt on ``hclk``
   * - ``cfg_sync``
     - handshake transfer of the settings image into the TDC domain and of status back
   * - ``line_seq``
     - line phases, exposure counter, clock switch, drain and coder start
   * - ``stage_write`` (8)
     - drain link capture under each lane, staging writes, and one link of the coder's read chain
   * - ``stage_ram`` (8)
     - wrapper of the 256 x 64 staging memory ``fakeram_256x64``
   * - ``coder``
     - significance state, bit-plane coding, bit packing and the budget
   * - ``out_fifo``
     - asynchronous FIFO from the TDC domain to ``clk_rd``, one reset unit
   * - ``rd_stream``
     - the readout valid/ready interface

Clocking
--------

The lanes and the top's TDC logic form one synchronous domain. Nine glitch-free multiplexers, one in each lane and one in the top, pass ``clk_tdc_a`` or ``clk_tdc_b`` and, behind a test multiplexer, ``scan_clk`` in test mode. ``clk_tdc_a``, ``clk_tdc_b`` and ``scan_clk`` enter at the middle of the south edge and run in matched trunks along the south strip to the nine multiplexers: a port buffer, one buffer halfway to each group of four lanes, one over the group's middle, and one over each pair, which drives the pair's clock pins. The ``clk_tdc_b`` trunk is routed on M5 to M7, horizontal runs on M6, along guides that the flow writes for it after global routing (``flow/route/trunk_guides.tcl``), since the global router takes the nets into the lanes' clock pins for signal nets and leads them on M2; the ``clk_tdc_a`` and ``scan_clk`` trunks follow the global router. The lane's clock pins stand at the middle of its south edge east of the notch, under its multiplexer.

The top's own multiplexer sits at the middle of the die beside the ports. Its TDC clock runs in a trunk of the same shape to eight taps, one over the middle of each lane's part of the strip, and each tap drives a tree over the top's flops and clock gates below that lane. A staging memory hangs on a buffer of its own beside a leaf of its lane's tap, so that it is clocked at the flops' depth. A tap over the central logic drives up to 480 sinks and an outer one about 100, so the trees differ by a level: the early taps take delay buffers ahead of them until every tap's flops arrive within 15 ps of the latest. Inside a tap's tree the builder also puts a few clock gates and leaf buffers a level higher than the rest, so any leaf whose flops arrive more than 20 ps before the top's mean takes a delay buffer at its input. The whole top tree is then delayed at the multiplexer until its flops arrive within 15 ps of 25 ps before the lanes' mean, so that the drain links into the top keep their hold at the fast corner without buffers.

.. list-table:: Insertion delay budget at SS, per functional mode
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Basis
   * - trunk from the clock pin to the lanes' clock pins
     - 130
     - about 120 after the top's tree in top run 13 (port buffer and two levels of BUFx16f over 260 um)
   * - lane entry: port buffer, switch gate and merge, test multiplexer
     - 100
     - 172 in lane run 8, of which two buffers of a tree on the raw source net (45 ps); the port buffer now drives the switch itself and the switch's cells are SLVT
   * - lane tree to the flops and banks
     - 260
     - 247 in lane run 8 over a lane 185 um high; the lane is 169 um high
   * - lane flops from the clock pin, total
     - 490
     - against 600, leaving 110 for extraction and corners
   * - skew over the synchronous domain
     - 92
     - lane 42 in lane run 8, trunk 10, top taps 15, and a clock gate's delay at the top 25, with the top's flops matched 25 ps before the lanes' mean and so inside the lanes' spread

The top's own tree needs no budget of its own, since it is matched to the lanes: its multiplexer, trunk and tap trees take about 420 ps at SS before the match (placement estimate on top run 13's placement), and its delay at the root makes up the rest. In top run 13 the builder's tree over the whole strip took seven levels with wires of up to 87 ps, its flops spread from 453.5 to 693.4 ps, and the whole block missed with 767.9 ps of insertion and 253.2 ps of skew.

Insertion delay and skew are measured over every flop and memory clock pin behind the nine multiplexers. The multiplexers' own select synchronizers sit ahead of them, on the raw clocks, and are timed as the select crossing.

``clk_rd`` and ``hclk`` have their own trees at the top, each behind a test multiplexer. Every crossing between the TDC domain, ``clk_rd`` and ``hclk`` goes through a synchronizer, a handshake with held data, or the Gray pointers of ``out_fifo``, and each has a bounded delay in the constraints.

Timing budgets
--------------

The pixel die takes 65% of the cycle at the north ports: 650 ps of 1,000 in short range and 1,040 ps of 1,600 in long range. The lane keeps 350 ps in short range. Setup uncertainty takes 30 ps, the port flop's setup about 20 ps, and the 5% derate about 15 ps, which leaves about 270 ps for the top's port buffer, the wire to the lane pin, the lane's buffer and the wire to the port flop. The port flops therefore sit within 10 um of the lane's north edge, in pixel order. The gate outputs have the same budget from flops at the north edge. In long range the lane keeps 560 ps.

The readout stream keeps 1.76 ns of its 3.2 ns cycle, and the AHB side 2.5 ns of 5 ns. Both are far from binding.

.. list-table:: The P3 loop at 1.0 GHz
   :header-rows: 1

   * - Step
     - Plan (ps)
   * - bank clock to output, 218 ps typical with the 10% derate
     - 240
   * - forward select (registered in P2) and 4:1 counter select
     - 60
   * - 16-bit increment and ceiling test
     - 150
   * - merge into the word and setup
     - 80
   * - clock skew and uncertainty
     - 70
   * - total, against 1,000
     - 600

The drain link runs from a lane flop to a top flop right under the lane within one cycle. The lane's budgets toward the top are derived from flat timing and kept in the lane's constraints.

Test
----

Scan uses muxed-D flops. The kit's scan flops have no asynchronous reset, so every domain takes a synchronous reset from its reset synchronizer, and only the synchronizers and the multiplexers' select flops keep an asynchronous one. A chain stays inside one clock tree: four in each lane and four in the top (two on the TDC tree, one each on the ``hclk`` and ``clk_rd`` trees), 36 in all. Clock gates have their test enable held active in shift.

Floorplan
---------

The block is a rectangle of about 3 : 1, which the project holds to 2.7 to 3.3 : 1. The eight lanes stand in a row and abut, under a strip of top rows along the north edge, which holds the pixel port buffers. Nothing runs between the lanes: the top's cells stand in its two strips, and its wires cross the lanes on M6 and M7. The top's south strip holds the staging writes and, in the middle next to the clock pins, the central logic (coder, output FIFO, registers, settings transfer, sequencer and the top's clock multiplexer). Readout pins lie west of the clock pins and AHB pins east of them.

The coder reads the staging memories through two read chains along the south strip, one from lane 0 east to lane 3 and one from lane 7 west to lane 4. The coder sends the read address and lane number to all eight staging writes, and the addressed memory's word and its pixel's exponent pass on through a multiplexer in each staging write toward the coder. The chains carry no registers, so a read still takes two cycles. At any point in the strip the read data therefore needs 68 wires on each side of the coder, where eight separate buses of 64 bits had overflowed the strip in the first top placement.

The staging memory (``fakeram_256x64``) is 16.72 um wide and 42.0 um high. A FinFET process allows a macro to be mirrored or turned by 180 degrees, never by 90, so the memory stands upright. Each lane therefore has a notch in its south-west corner, 21.06 um wide and 43.2 um high, in which its memory stands, mirrored so that its pins face east toward its staging write, and 0.24 um clear of the notch's west edge, which is the next lane's east edge. The memory stands wholly above the south strip, so that the strip's wires pass under it on every layer; in top run 12, with the memory's lower part in the strip (a notch of 31.05 um), each memory's column blocked M1 to M4 across the strip and global routing overflowed (``runs/top_strip.rst``). The notch leaves a gap of 4.1 um beside the memory, in which its 139 signal pins come down on M3 and M5 (the staging memory trial in ``runs/``).

The lane is 69.12 um wide, a multiple of the top's 0.432 um grid, and its height follows from 54% after routing over the notched core. The die width is then eight lanes and two end margins of 0.432 um, one step of the grid, and the south strip is as high as the top's 52% asks. In top run 13 the strip needed 16.2 um for its crossings (up to 764 nets at one column), where 52% gave 10.53 um, because 2,800 um2 of the top's own area lay in seven 2.16 um channels that held no cells. With the lanes abutted, 52% gives a strip of 58 rows (15.66 um), so the strip's crossings keep nearly the room that they had. The top's cells are taken as 1.25 times their synthesized area after routing, as in top run 13. With the cells that the mended RTL of ed8d274 adds (16-bit drop counts and their sums, the window count), the lane takes 624 rows (169.56 um) and the strip 61 rows (16.47 um), and the die stays under its goal only with the narrower end margins: 553.82 x 188.73 um, 104,523 um2, where margins of 1.728 um gave 105,012 um2 (top run 23). The lane cannot be lower than 169.02 um, where its banks stand 2.09 um apart, since one row less leaves them under the 2.0 um that the floorplan requires.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Value
   * - Lane cells at ``PIXELS`` = 8 (synthesis)
     - 23,172, 3,099 um2 with 3,996 flops
   * - Lane banks
     - 8 x 234 um2 = 1,873 um2
   * - Lane outline at 54% after routing
     - 69.12 x 169.02 um (11,683 um2, goal 11,720 um2) with a 21.06 x 43.2 um notch, 10,626 um2 of core without the notch
   * - Top cells (synthesis, lanes as black boxes)
     - 15,345, 2,125 um2
   * - Staging memories
     - 8 x 702 um2 = 5,618 um2
   * - Top's own area at 52%
     - about 16,830 um2: the 15.66 um south strip, the 1.62 um north strip and the eight notches
   * - Die
     - 553.82 x 188.73 um (104,523 um2, goal 104,600 um2; 2.93 : 1): lanes 169.56 um, south strip 16.47 um, north strip 1.62 um, 0.54 um of core margin at the north and south edges and 0.432 um at the east and west edges (top run 24; 556.42 x 187.38 um at release 1.1)

The lane was 63.07 x 185.22 um in lane run 8, with 2.16 um channels between lanes, and the die 523.15 x 204.12 um (2.56 : 1, 106,786 um2).

Utilization is the area of standard cells (taps and buffers included) and macros over the core. For a lane the notch is taken out of the core, and for the top the lanes' notched outlines are taken out. The sign-off tool's macro check compares bounding boxes, so it sees each memory inside its lane's box. The project's own overlap check compares the lanes' notched outlines instead.

In each lane the banks stand in two columns of four along the west and east edges, above the notch and 2.1 um apart under a 5.4 um north band, the west column mirrored so that every bank's pins face inward. Each pixel's pipeline is placed beside its bank. The port flops line the north edge in pixel order, the transposer and link flops the south edge, and the lane's clock multiplexer sits at mid-south under its clock pins.

Power
-----

The lane routes its signals on M2 to M5. Its grid has M1 and M2 rails, vertical M5 straps and horizontal M6 straps, which are its supply pins, and M6 carries nothing else, so the top can run its wires on M6 over the lanes. The top first needed this while the staging memories blocked M1 to M4 across most of the south strip's height (``runs/place_chain.rst``); the memories now stand above the strip, and M6 over the lanes stays open to the top. M5 straps cross the banks' M4 supply pins. At the top, rails and M5 and M6 straps cover its own rows, and vertical M7 straps of 0.544 um at a pitch of 5.4 um for each net run over the whole die. They are the block's supply pins and join the lanes' M6 pins. At a pitch of 10.8 um the top's drop was 1.28% (top run 13), with its worst point inside lane 0; at 5.4 um it is 0.78% (top run 14), and the straps take 26% of M7. The upright staging memories are joined from the top's straps by stacked vias. Of the 3% static drop allowed on each rail, 2% belongs to the lane and 1% to the top's grid, because the drops of the two levels add. Drop analysis takes 1.2 mW for each bank and 2.5 mW for each staging memory.
