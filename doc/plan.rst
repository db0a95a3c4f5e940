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

The lanes and the top's TDC logic form one synchronous domain. Nine glitch-free multiplexers, one in each lane and one in the top, pass ``clk_tdc_a`` or ``clk_tdc_b`` and, behind a test multiplexer, ``scan_clk`` in test mode. ``clk_tdc_a``, ``clk_tdc_b`` and ``scan_clk`` run from the mid-south pins in matched H-trees to the nine multiplexers, and the top's multiplexed clock runs in its own tree to its flops and staging memories, so that lane and top flops sit at the same depth.

.. list-table:: Insertion delay budget, per functional mode
   :header-rows: 1

   * - Part
     - Plan (ps)
     - Built, SS (ps)
   * - trunk from the clock pin to the multiplexers
     - 150
     - about 140 to the lanes' clock pins (estimate after the top's tree, ``runs/cts_top_second.rst``)
   * - multiplexer and test multiplexer
     - 70
     - about 160 in the lane, from its clock pin through its port buffer, two buffers, the switch's gate and merge and the test multiplexer
   * - local tree to the flops and banks
     - 200
     - about 250 in the lane
   * - total, against 600
     - 420
     - lane alone 446 at its latest flop from its own pin (``make LEVEL=hcmp_lane clock-check``, lane run 6); whole block in ``runs/route_top.rst``
   * - skew over the synchronous domain, against 100
     - 60
     - lane alone 42.8

The plan's split does not hold: the lane's switch and test multiplexer alone take about 160 ps and its tree about 250 ps, so the trunk has about 150 ps left under the limit. The top's own tree starts behind its switch and test multiplexer at the middle of the die and is delayed at its root to match the lanes' mean flop latency less 25 ps (``runs/route_top.rst``).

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

The block is a rectangle of about 3 : 1. The eight lanes stand in a row under a strip of top rows along the north edge, which holds the pixel port buffers, with plain channels of 2 um between them. The top's south strip holds the staging memories, the staging writes and, in the middle next to the clock pins, the central logic (coder, output FIFO, registers, settings transfer, sequencer and the top's clock multiplexer). Readout pins lie west of the clock pins and AHB pins east of them.

The coder reads the staging memories through two read chains along the south strip, one from lane 0 east to lane 3 and one from lane 7 west to lane 4. The coder sends the read address and lane number to all eight staging writes, and the addressed memory's word and its pixel's exponent pass on through a multiplexer in each staging write toward the coder. The chains carry no registers, so a read still takes two cycles. At any point in the strip the read data therefore needs 68 wires on each side of the coder, where eight separate buses of 64 bits had overflowed the strip in the first top placement.

The staging memory (``fakeram_256x64``) is 16.72 um wide and 42.0 um high. A FinFET process allows a macro to be mirrored or turned by 180 degrees, never by 90, so the memory stands upright. Each lane therefore has a notch in its south-west corner, 21.06 um wide and 43.2 um high, in which its memory stands, mirrored so that its pins face east toward its staging write. The memory stands wholly above the south strip, so that the strip's wires pass under it on every layer; in top run 12, with the memory's lower part in the strip (a notch of 31.05 um), each memory's column blocked M1 to M4 across the strip and global routing overflowed (``runs/top_strip.rst``). The notch leaves a gap of 4.3 um beside the memory, in which its pins come down on M3 (the staging memory trial in ``runs/``).

The south strip is 16.2 um high, above the 10.53 um that the top's utilization target gives (11.34 um in the trials): up to 764 nets cross one column of the strip, and at 11.34 um its global route resolved its overflow only by detours over the lanes that cost 760 ps of setup (``runs/top_strip.rst``). The top's own area is therefore larger than its target asks.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Value
   * - Lane cells at ``PIXELS`` = 8 (synthesis)
     - 23,172, 3,099 um2 with 3,996 flops
   * - Lane banks
     - 8 x 234 um2 = 1,873 um2
   * - Lane outline at 54% after routing
     - 63.07 x 185.22 um with a 21.06 x 43.2 um notch, 10,625 um2 of core without the notch
   * - Top cells (synthesis, lanes as black boxes)
     - 15,345, 2,125 um2
   * - Staging memories
     - 8 x 702 um2 = 5,618 um2
   * - Top's own area
     - 19,340 um2 with a 16.2 um south strip; 16,393 um2 with the 10.53 um strip that 52% gives
   * - Die
     - 523.15 x 204.12 um (2.56 : 1), lanes at a pitch of 65.23 um with 2.16 um channels; 523.15 x 198.45 um (2.64 : 1) with the strip that 52% gives

The lanes' height follows from 54% after routing over the notched core: the lane is sized for its routed cells, which the tree, repair and hold buffers make 14% larger than its placed ones. The notch and the routed sizing made the lanes about 33 um taller than the plan's 152 um, and the strip that the top's wires need adds 5 um, so the die is 2.56 : 1.

Utilization is the area of standard cells (taps and buffers included) and macros over the core. For a lane the notch is taken out of the core, and for the top the lanes' notched outlines are taken out. The sign-off tool's macro check compares bounding boxes, so it sees each memory inside its lane's box. The project's own overlap check compares the lanes' notched outlines instead.

In each lane the banks stand in two columns of four along the west and east edges, the west column mirrored so that every bank's pins face inward. Each pixel's pipeline is placed beside its bank. The port flops line the north edge in pixel order, the transposer and link flops the south edge, and the lane's clock multiplexer sits at mid-south under its clock pins.

Power
-----

The lane routes its signals on M2 to M5. Its grid has M1 and M2 rails, vertical M5 straps and horizontal M6 straps, which are its supply pins, and M6 carries nothing else, so the top can run its wires on M6 over the lanes. The top first needed this while the staging memories blocked M1 to M4 across most of the south strip's height (``runs/place_chain.rst``); the memories now stand above the strip, and M6 over the lanes stays open to the top. M5 straps cross the banks' M4 supply pins. At the top, rails and M5 and M6 straps cover its own rows, and vertical M7 straps over the whole die are the block's supply pins and join the lanes' M6 pins. The upright staging memories are joined from the top's straps by stacked vias. Of the 3% static drop allowed on each rail, 2% belongs to the lane and 1% to the top's grid, because the drops of the two levels add. Drop analysis takes 1.2 mW for each bank and 2.5 mW for each staging memory.
