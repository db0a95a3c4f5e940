Port faults of release 1.1: lane run 11 and top run 23
======================================================

Release 1.1 (commit 334dc1c) had five faults at its ports: the random bits repeated in every line with ``SEED`` unchanged, a reset of one domain reached logic of another between its clock edges, ``DROPS`` took at most 255 from a lane per line, ``STATUS.SYNC`` read 0 in the transfer after a settings write, and ``STATUS.RUNNING`` dipped to 0 at some line boundaries. Commit ed8d274 mends each at its cause and adds a test that fails on 334dc1c. Lane run 11 and top run 23 lay the mended RTL out from synthesis at ``THREADS=8``.

Causes and mends
----------------

Random bits
   Each lane loaded its three generators with ``{SEED, lane, i, 16'h9E37}`` at every gate fall, so with ``SEED`` unchanged every line thinned the same cycles and each pixel kept the same bias. The load value is now ``{SEED[31:0], n[23:0], lane[2:0], i[1:0], 3'b111}``, where *n* counts the windows opened since the TDC reset (``lane_lfsr``). The reference model and the cases follow.

Resets
   The output queue and the settings transfer cleared both of their sides from the AND of both domains' resets through ``reset_sync``, which asserts at once, and handed ``read_reset``, ``read_valid``, ``write_reset``, ``status`` and ``image_valid`` to flops that the other reset does not clear. Each side is now reset by ``reset_join``, which asserts its own domain's reset at once and takes the other domain's reset through two flops on its own clock. The queue's pointer chains have three flops, one more than the reset's, so a pointer cleared by a reset never arrives before the reset that covers it. The stream side therefore sees a TDC reset at the third ``clk_rd`` edge, and the bench resolves the cut line there.

``DROPS``
   Each lane's ``st_drops`` was 8 bits held at 255 per line. It is now 16 bits held at 0xFFFF. The sequencer first took the eight counts through an 8:1 multiplexer in the middle of the strip under the lanes. With 128 wires instead of 64, top run 23's first global route ended with 2 overflow on M4 at x = 304.4 um, y = 2 and 12 um, under lane 4, among the sequencer's cells (which span x = 244 to 413 um). The counts are now summed in two registered chains beside the lanes that meet in the middle, so one 19-bit sum runs along the strip on each side. A second try added each count to the chain straight from the lane's pin, and its last global route read -150.6 ps at SS on ``u_lane3/st_drops[0]`` into ``u_seq.left_drops[3][17]`` (the lane's output arrives 681 ps into the cycle). Each count now goes into a register first.

``STATUS.SYNC`` and ``STATUS.RUNNING``
   SYNC did not include the cycle in which ``settings_write`` is high, and RUNNING did not include the cycle in which the sequencer pulses ``coder_start`` before the coder's ``active`` rises. Both now do.

Tests on 334dc1c
----------------

Each new test was run on the RTL of 334dc1c, with cases made by the reference model with that commit's load value, and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - 334dc1c
     - ed8d274
   * - ``make unbiased`` (24 lines of 9,000 cycles, ``SEED`` 0, depth 7)
     - FAIL: 45 of 64 pixels beyond four standard errors, worst 39.9 (pixel 49); lower bounds 0.952 to 1.076
     - PASS: worst 1.55 standard errors (pixel 29); lower bounds 0.989 to 1.010
   * - ``make rdc``
     - FAIL: 155 of 476 judged flops, for example ``rd_data`` (``tdc_rst_n`` into flops cleared by ``rd_rst_n``), ``coder_active`` (``rd_rst_n`` into ``tdc_rst_n``), ``coder_budget`` (``hresetn`` into ``tdc_rst_n``), ``u_regs.irq_status`` (``tdc_rst_n`` into ``hresetn``)
     - PASS: 474 passed, 0 failed
   * - ``test=rescan``, last line (lane 2's die ignores its gates)
     - FAIL: ``DROPS`` reads 0xFF, expected 0xE9A
     - PASS: 3,742
   * - ``test=registers``, SYNC after each settings write
     - FAIL: 0 in the first transfer after 4 of 4 writes
     - PASS
   * - ``test=registers``, RUNNING over about 100 boundaries
     - FAIL: 0 in 30 of 7,600 reads
     - PASS: 0 in 0 of 7,600

``test=reset_tdc`` and ``test=reset_all`` also fail on 334dc1c with this bench, since the bench now resolves a TDC reset's cut line at the third ``clk_rd`` edge. The reset-domain check reads the top's RTL as a generic netlist with the lanes and memories as blocks and judges only flops that some reset clears. The 3,508 flops that no reset clears hold data and are not judged, and Gray coding across a reset is left to the pointer chains' lengths, which no check measures.

Layout
------

The groute script's comment on the top's overflow, which no run has had since top run 20, now says that neither level allows congestion. The lane's global route was run again with the new comment on a copy of lane run 11's database and gave the same file (MD5 f4c00273519deca628924329a47718e0).

.. list-table:: Sign-off runs (``signoff run ... -j 6 --record``)
   :header-rows: 1

   * - Figure
     - Lane run 10 / top run 22 (334dc1c)
     - Lane run 11 / top run 23 (ed8d274)
   * - Lane verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed
   * - Lane setup at SS (``short``), hold at FF
     - +18.8 ps, +10.9 ps
     - +79.6 ps, +10.5 ps
   * - Lane cells, synthesized and routed
     - 23,172, 26,198
     - 23,112, 26,094
   * - Lane outline
     - 69.120 x 169.020 um
     - 69.120 x 169.560 um
   * - Top verdict
     - SIGNOFF OPEN, 29 passed, open ``macros``
     - SIGNOFF FAIL, 27 passed, failed ``goals``, open ``macros``
   * - Top setup at SS (``short``, ``long``), hold at FF
     - +16.1 ps, +158.0 ps, +8.5 ps
     - +31.3 ps, +211.3 ps, +2.5 ps
   * - Top cells, synthesized and routed
     - 16,103, 22,895
     - 17,072, 23,930
   * - Top outline and die area (goal at most 104,600 um2)
     - 556.416 x 187.380 um, 104,261 um2
     - 556.416 x 188.730 um, 105,012 um2
   * - Drop, lane and top
     - 1.36%, 0.785%
     - 1.37%, 0.761%
   * - Clock slew at TT, lane and top
     - 26.7 ps, 44.7 ps
     - 25.5 ps, 43.1 ps

The top fails ``goals`` on its die area alone: 412 um2 (0.39%) over the goal. Both floorplans size the outline from the synthesized cells at their utilization targets, and the mended RTL has more cells in the lane (16-bit drop counts and the window count) and in the top (the drop sums), so the lane grew 0.54 um in height and the top's strip 0.81 um. Holding both outlines to release 1.1's heights needs a new layout of both levels, which did not fit in this session.

The top's ECO left its hold at +2.5 ps at FF in ``long`` (``eco hcmp: hold round 2, 53 endpoints under 8 ps, no cell to slow``), against +8.5 ps in top run 22. ``make switch-dcd`` on these layouts finds 18.87 ps of distortion at SS on lane 3's path from ``clk_tdc_b`` (41.7 ps derated, budget 40 ps), against 17.0 ps (38.9 ps) on release 1.1, so it fails. ``make switch-sim-timed`` and ``switch-sim-timed-negative`` were not run on these layouts.
