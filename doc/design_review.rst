Design review
=============

The plan was reviewed before any design work by reading it against the statement of work, with concrete cases worked through it. A second reading of the plan added cases 14 to 18, and a reading of the rebuilt floorplan and clock structure (abutted lanes 69.12 um wide, the top's own trunk to eight taps) added cases 24 to 29. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Runs named ``test=NAME`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bins 100 and 101 share word 25. An event on bin 101 two cycles behind one on bin 100 reads the word on the edge that writes it, and a bin compare sees no match.
     - serious
     - Whole 64-bit words are forwarded on a word-address match, from the event one ahead and two ahead, with the compares made in P2.
     - ``test=forward``, the pixel pipeline model (``make model``), and the bank model's X on a same-word collision
   * - 2
     - Events launched before the die saw the gate arrive after the drain has started and are added to the next line. A saturation by the last event starts a rescan while the drain holds the ports.
     - serious
     - The window is counted at P0 capture and later events are ignored. The drain starts only when P0 to P4, the queues and any rescan are idle.
     - ``test=endline``
   * - 3
     - Halving by truncation keeps E[floor(X/2)] = 0.28 for a Poisson mean of one, so the ambient level falls by 43% at the first rescan.
     - serious
     - Halving rounds at random, adding the dropped bit back with probability one half.
     - ``model/test_model.py`` (mean of count x 2^e against events), ``test=rescan``
   * - 4
     - After a rescan the running maximum falls below the saturating count, and a stale forward word triggers a second rescan at once.
     - serious
     - The rescan recomputes the maximum from the halved counters. Forward registers are empty when the rescan starts, because it waits for the pipeline.
     - ``test=rescan``, ``test=endline``
   * - 5
     - Equal per-pixel allowances cut pixel 0 at 1,000 bits while the line used only half its budget.
     - serious
     - Pixels are coded in order and the line stops only when its budget is spent.
     - ``test=budget``
   * - 6
     - ``rd_rst_n`` alone resends words, and ``tdc_rst_n`` alone gives a negative fill level and a line without ``rd_last``.
     - serious
     - ``out_fifo`` is one reset unit with each reset synchronized into the other side. The line in progress is coded again after ``rd_rst_n``.
     - ``test=reset_rd``, ``test=reset_tdc``
   * - 7
     - After ``tdc_rst_n`` alone the TDC copy of the settings returns to defaults while the registers show the programmed values. ``hresetn`` in mid-handshake is taken as a new request.
     - serious
     - Both sides of each handshake clear together, and the whole image is sent again after a TDC reset. AHB writes during a TDC reset complete into the image.
     - ``test=reset_tdc``, ``test=reset_h``
   * - 8
     - The central logic does not fit between staging memories 3 and 4 (1,050 um2 free for about 3,200 um2).
     - serious
     - The staging memories stand near their lanes and the central logic takes the middle of the south strip.
     - first top placement
   * - 9
     - Sized for half the events passing thinning, the queue drops an event in about one rescan in five.
     - serious
     - The hold bound counts every event in flight as passing, with the die's response *R* = 2 stated in the specification.
     - ``test=workload`` and ``test=rescan`` (no drop), pixel pipeline model
   * - 10
     - Each plane word needs 16 bank reads, so the drain cannot finish 256 cycles from its start.
     - moderate
     - The drain is 256 link cycles after a fill of at most 24, and the specification states both.
     - ``test=workload`` (line-to-line spacing at the ports)
   * - 11
     - Skew over every clock sink includes the multiplexers' own select synchronizers, about 390 ps by construction.
     - serious
     - Insertion delay and skew are measured over the flops and memories behind the nine multiplexers. The synchronizers are timed as the select crossing.
     - the project's skew script on flat timing
   * - 12
     - The locked budgets of ``rd_rst_n`` and ``hresetn`` were questioned.
     - none
     - No change, because an asynchronous reset carries a maximum delay and no input delay.
     - ``signoff run --early``
   * - 13
     - Lanes of 66 x 145 um gave a 3.25 : 1 die.
     - minor
     - Lanes of about 63 x 152 um give about 3.0 : 1 at the same areas.
     - first top floorplan
   * - 14
     - Banks are never cleared after power-up or a TDC reset, so a count left from before the reset reads out as a false peak.
     - serious
     - After every TDC reset each lane writes zero to every bank word, and a line starts only after all lanes have done so.
     - ``test=reset_tdc``
   * - 15
     - The staging memories were turned by 90 degrees to fit a 22 um strip, which a FinFET process does not allow. Upright, a 43 um strip drops the top's utilization to about 30%.
     - serious
     - The memories stand upright. Each lane has a notch in its south-west corner that holds the upper part of its memory.
     - the staging-memory trial and the first top placement
   * - 16
     - A TDC reset withdraws an offered readout word and joins two lines, because the packetizer cannot see the reset.
     - serious
     - ``rd_stream`` keeps its output word and an open-line flag through a TDC reset, holds the word until it is taken, and then ends the line with the abort trailer.
     - ``test=reset_tdc``
   * - 17
     - After ``hresetn`` alone the block keeps running on settings that its registers no longer show.
     - moderate
     - The image is sent again after an ``hclk`` reset too. The line in progress finishes with its settings, and no new line starts because ``ENABLE`` is 0.
     - ``test=reset_h``
   * - 18
     - An event just behind a saturating event is either lost (no write port during the rescan) or counted twice (replayed after it at the wrong weight).
     - serious
     - A rescan is requested at a threshold 16 below the ceiling. Events thinned after the request wait, the older ones are written first, and only then does the rescan start.
     - ``test=endline``, ``test=rescan``, pixel pipeline model
   * - 19
     - With the hold flag set at *q* + *v* > 3, the flag rises one event late at full rate, and the ninth event of a rescan is dropped (found by the reference model and by the pipeline model's counterexample, 17 cycles long).
     - serious
     - The flag is set at *q* + *v* > 2, which fills the eight entries exactly.
     - ``test=rescan`` (line 3 replays the counterexample), ``model/test_model.py``, ``make model``
   * - 20
     - A rescan needs 65,520 counts in one bin and the ceiling at *e* = 15 about 16 million events, so neither fits a short test.
     - moderate
     - A ``TEST`` register lowers the counter depth and lets every event pass thinning. It must be 0 in normal use.
     - ``test=rescan``, ``test=saturate``, ``test=endline``
   * - 21
     - With ``hresetn`` released through a two-flop synchronizer, the first AHB transfer after the reset is lost, although the slave has no wait states.
     - moderate
     - ``hresetn`` follows the AMBA convention: the system releases it on an ``hclk`` edge, and the slave takes it directly.
     - ``test=reset_h``, ``test=registers``
   * - 22
     - The sign-off macro check compares bounding boxes, so it reports each staging memory as overlapping the lane whose notch holds it.
     - moderate
     - The lanes' abstracts carry the notched outline, and the flow's own overlap check compares the real outlines. The sign-off item stays open as a fault of the tool.
     - ``flow/place/check_overlap.tcl`` at the top's placement
   * - 23
     - Eight 64-bit staging read buses and all 256 output exponents meet at the coder in the 12.7 um south strip. Up to 810 nets cross it at one point, the global route overflows by 18,353, and the exponent select misses ``short`` by 161 ps.
     - serious
     - The coder reads through two read chains, one from each end of the strip. Each staging write passes the addressed word and its pixel's exponent on toward the coder, so 68 wires cross the strip on each side and a read still takes two cycles.
     - every case run of the testbench (the coded stream is compared word by word), and the second top placement (``runs/place_chain.rst``)
   * - 24
     - With the lanes abutted, a staging memory set against its notch's west edge stands on the next lane's east edge, where that lane's last M2 and M4 tracks lie within the spacing of the memory's blockage. Above the memory's lowest pin, 138 nets must leave the 4.3 um gap, more than its 120 M3 tracks.
     - moderate
     - The memory stands 0.24 um clear of the west edge, and its pins come down on M3 and M5 in the 4.1 um gap.
     - the top's detailed route and ``drc`` on the rebuilt top
   * - 25
     - The strip that 52% gives with abutted lanes is 58 rows (15.66 um), two rows lower than the 16.2 um that top run 13's crossings needed, and 764 nets at one column take 76% of all horizontal tracks.
     - moderate
     - The strip stays sized by the utilization target. Should its global route overflow, 60 rows still meet the die's goal, at 51.1%.
     - the top's global route on the rebuilt floorplan, and ``make final-targets``
   * - 26
     - The skew budget's parts add to 92 ps, not 90, and hold only if the top's flops, matched 25 ps before the lanes' mean, lie inside the lanes' spread. Read to the lanes' latest flop instead, the spread reaches 112 ps.
     - moderate
     - The table gives 92 ps and states that the top is matched to the lanes' mean. Each tap's flops are balanced within 15 ps of the latest tap.
     - ``make clock-check`` at SS, TT and FF in ``short`` and ``long`` on the rebuilt layouts
   * - 27
     - The drain links run from a lane flop to a top flop with about 470 ps and 445 ps of unshared clock path, so OCV takes about 22 ps of hold at FF, and the 25 ps offset shrinks with the delay buffers at FF. A link flop at its lane's early end gains nothing from the offset.
     - moderate
     - None in the plan. The top's hold sessions repair the links' capture paths where they miss.
     - ``make flat-timing`` drain link items at FF in every mode
   * - 28
     - Control, settings and the TDC reset go from the top's earliest flops to the lanes' latest, up to 91 ps of skew against hold, and the reset must reach every lane within a cycle.
     - moderate
     - The lanes keep a minimum input delay of 0 on these ports and pad them themselves. The TDC reset is synchronized again in each lane.
     - ``make flat-timing`` control items, setup and hold at SS and FF
   * - 29
     - The plan gives no reset state for the switches' raw-clock flops. Reset with both sources off, the TDC reset synchronizer would never see a clock.
     - none
     - The finding does not hold for this design: the interface document's clock switch section and the switch wrapper reset to ``clk_tdc_a``, whose enable waits for the cleared ``clk_tdc_b`` enable.
     - ``test=reset_tdc`` and ``make switch-sim``
   * - 30
     - Lane mutant 21 of the sign-off's mutant check inverts bit 0 of a pixel's write mask in every cycle that loads no write. No run of the testbench catches it.
     - none
     - None needed, because the bank takes the mask only with its write enable, which is high only in the cycle after a load. An eqy proof shows a pixel with its bank equal to the RTL at every output, with the mask register left unmatched.
     - ``tb/formal/mutant_proofs.py``, run ``lane_21``
   * - 31
     - Lane mutant 9 holds the lane switch's copy of the ``clk_tdc_a`` enable in the ``clk_tdc_b`` domain at 0, so the switch enables ``clk_tdc_b`` without waiting for ``clk_tdc_a`` to stop. At the specified periods ``clk_tdc_a`` stops first anyway, the lane reports ``clk_tdc_b`` one or two cycles sooner, and the sequencer hides that by waiting for the top's own multiplexer. With ``clk_tdc_a`` slower than ``clk_tdc_b`` both sources would run at once.
     - minor
     - No change to the design. A formal check of the switch with free clocks proves that it never reports both sources, and it fails on the mutant. The testbench sees only the top's ports, so the sign-off still lists the mutant as a survivor.
     - ``tb/formal/mutant_proofs.py``, runs ``switch`` and ``lane_9``
   * - 32
     - Top mutant 29 writes pixel 7's output exponent in lane 5's staging write from every link word. No run of the testbench catches it.
     - none
     - None needed, because every complete drain ends with pixel 7's eight plane words, and the coder reads a staging memory only after its drain is done. An sby proof over one lane's drain and both staging writes shows the same exponent given to the coder from every complete drain until the next link word.
     - ``tb/formal/mutant_proofs.py``, run ``top_29``, and the staging write's own check in every run of the testbench that no read meets a link word
