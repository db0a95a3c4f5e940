Top south strip and staging memories
====================================

Top run 12 (``route_top.rst``) placed each staging memory upright on the core's bottom edge, with its upper part in its lane's notch. Each memory's column then blocked M1 to M4 across the whole south strip, so that every wire along the strip crossed the memories on M6 alone. Global routing ended at 124 overflow, the clock trunks and long nets came out up to 2.6 times slower than estimated, design repair on that route had not finished a round in 25 minutes, and detailed routing left 768 markers after three rounds. This record covers the floorplan that followed: lanes with a notch high enough to hold the whole memory above the strip, and a strip sized for its wires.

What changed
------------

* ``LANE_NOTCH_HEIGHT`` 43.2 um (was 31.05): the memory (42.0 um) stands in the notch, 0.55 um above the strip and 0.65 um below the notch's top, so that the strip under it is free on every layer (``flow/floorplan/top.tcl``).
* The lane is sized for its routed database (``PLACE_GROWTH_hcmp_lane`` 1.14, placed goal 49.5%), since lane run 6, sized for its placement, ended at 58.9% against 54%.
* The top's core ends at the outer lanes' edges. With the core 0.216 um inside the die, pdngen left an M6 channel between the core's edge and lane 0's memory that it could not repair::

     [WARNING PDN-0178] Remaining channel (0.2160, 44.1090) - (1.1160, 55.5810) on M6 for nets: VDD, VSS
     [ERROR PDN-0179] Unable to repair all channels.

  A memory halo of 0 on its west side moved the channel to the whole margin beside lane 0 (``(0.2160, 49.5090) - (1.8000, 197.6490)``); with the core at the lanes' edges no channel is left.
* The south strip takes ``TOP_STRIP_MIN`` (``flow/levels/hcmp.mk``) when the utilization target would give a lower one.
* Each level's flow settings moved to ``flow/levels/LEVEL.mk``, which only that level's stages hash, so that the top's settings can change without making the lane's results stale.

Trials
------

The trials ran the committed top flow in build folders of their own (``make LEVEL=hcmp BUILD=...``) at 4 and 6 threads, with the abstract of lane run 7's placement (``flow/place/abstract.tcl`` on its ``5_place.odb``: 63.072 x 185.220 um, notch 21.060 x 43.200 um) and the timing views of lane run 6. Figures are at the slow corner in ``short``; ``diag`` is a global route of the tree stage's database with the flow's layers and adjustments and 3 or 30 rounds, timed from its routes, without repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Strip
     - Placed utilization
     - Placement estimate
     - Global route
     - Setup, hold at global route
   * - t1
     - 42 rows, 11.34 um (the utilization target)
     - 49.3%
     - 26 overflow (21 on M6)
     - 12,115 overflow after the first pass, 57 after thirty rounds (829 s); the first trunk level took 449.9 ps against 46.7 ps estimated after the tree
     - -758.4 ps, -681.8 ps; design repair then ran for more than six minutes and was stopped
   * - t2
     - 60 rows, 16.2 um
     - 42.7%
     - 0
     - no overflow after fourteen rounds (65 s)
     - -112.5 ps, -32.6 ps; after repair (18 s) setup -1.6 ps
   * - t3
     - 72 rows, 19.44 um
     - 39.2%
     - 0
     - no overflow after four rounds (17 s)
     - -40.0 ps, +17.6 ps; after repair +14.7 ps, and hold +5.0 ps at FF after the hold session

The cause in t1 is the strip's horizontal capacity. Counted over the nets' boxes in t1's placement, up to 764 nets cross one column of the strip (x = 220 um, between lane 3's notch and the middle), against about 560 horizontal tracks on M2, M4 and M6 in 11.34 um after the layer adjustments (0.25 on M2 to M4). Most of them are the staging memories' read data on their way to the coder, and the sequencer's control and status wires to the lanes; the RTL is frozen, so the demand stands::

   == profile 150:435 160:408 170:444 180:500 190:571 200:610 210:748 220:764 230:693 240:647 250:619 260:586 270:545

Global routing resolved the overflow in t1 by sending nets up over the lanes on M7 and along them on M6, which the lanes leave partly free; the first trunk level's net, 261 um long, held 266 um of M6 and 186 um of M5 in ``diag`` with three rounds. With 16.2 um the demand fits the strip (about 790 tracks), and the routes stay in it: the same net held 202 um of M6 and 80 um of M4.

The strip's height is a trade between the top's utilization target and its routing: at 16.2 um the top's own area is 19,340 um2 and its placed utilization 42.7%, against a target of 52% after routing. The top is built with 16.2 um.

Top run 13
----------

Built by ``make signoff`` (its step ``build-hcmp``: ``make LEVEL=hcmp finish``) in ``build/hcmp`` at 8 threads with the flow of commit 3f194c4 and the views of lane run 8 (``route_lane_routed.rst``). Figures are the flow's own, at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan
     - die 523.152 x 204.120 um (2.56 : 1), lanes at y = 16.74 um, south strip 60 rows (the utilization target asks for 39), 19,340 um2 of own area
   * - Placement
     - 42.7% of the own area (2,639 um2 of cells); WNS +82.2 ps (``short``), +355.5 ps (``long``); global route estimate 0 overflow
   * - Clock tree
     - 107 clock gate copies, 7 delay buffers; lanes' flops at 522.1 ps, the top's at 512.3 ps; after repair setup +27.6 ps; hold at FF after repair +3.9 ps (``short``), +5.0 ps (``shift``), estimated from placement
   * - Global route
     - 63 s, no overflow; setup -104.9 ps before repair, +1.4 ps after (87 s, 30% slew margin); hold at FF after the hold sessions -12.8 ps (``short``) and -5.8 ps (``shift``), where the hold repair stopped short
   * - Detailed route
     - 1,870 s, 0 markers, 0 antenna violations (the kit states no antenna rules)
   * - ECO
     - extracted: setup -197.2 ps, 173 slew and capacitance violations; 22 drivers to SLVT: setup -99.2 ps, 133 violations left
   * - Final stage
     - 193,587 fillers; the flow's report (extracted, both corners in one session): setup -99.2 ps (``short``), +125.9 ps (``long``); the top's ``clk_tdc`` flops 453.5 to 693.4 ps at SS (239.9 ps spread)

The worst pins left over the slew limit after the ECO lie on two nets: the ``scan_mode`` port buffer's net (``BUFx4``, 29 sinks, the test multiplexers' selects among them; up to 2.43 ns at ``_17386_/A`` and ``u_clock.u_tdc_mux.u_inv/A``) and the net of 110 copied clock gates' SE pins behind one ``BUFx24`` (0.72 ns at ``u_coder.inferred_gate_22_clone_32/SE``). No stage's design repair buffered them; why it passes them over was not looked into.

Trial run top15 (the same flow before the fixes to ``make``, 7 threads, lane run 7's views) gave the same picture: 0 markers after 2,581 s of detailed routing, setup -342.5 ps once extracted. Its worst path, ``u_coder.next_first_reg`` to ``u_coder.byte_counts[31]_reg`` (-242.5 ps in the final report), carries four ``HB4xp67`` hold cells of 99 to 127 ps each at SS: the hold sessions load the fast corner alone (a clock generated inside the top mixes its latencies with both corners loaded), so they buffer a segment that an FF endpoint needs without seeing the SS setup of the other endpoints behind it. The spread of the top's own tree (240 ps at SS) is what makes those hold misses.

Sign-off of top run 13
----------------------

One full ``signoff run signoff/hcmp.toml`` inside ``make signoff`` (``build/signoff/hcmp``): 21 checks passed; ``routing``, ``drc`` and ``lvs`` passed every item but the pending rows of run 12, which were then removed; open: ``electrical``, ``slack``, ``clocks``, ``ir``, ``macros`` (a fault of the tool) and ``record``.

.. list-table::
   :header-rows: 1

   * - Item
     - Worst
   * - setup, ``short``, SS
     - -99.2 ps, ``g_stage[7].u_write.hit_pixel[2]_reg`` to ``u_coder.word_exponent[4]_reg``; 577 of 9,223 endpoints
   * - setup, ``long``, SS
     - +132.1 ps
   * - hold, FF
     - -4.1 ps, ``u_tdc_reset.second_reg`` to ``g_stage[4].u_write.link_valid_reg``; 1 endpoint
   * - output hold, ``shift``
     - -100.9 ps at ``irq`` (SS); 69 of 169 ports
   * - slew
     - 133 pins at SS, worst 2.43 ns at ``_17386_/A``
   * - clock slew, TT
     - 121.7 ps at ``u_clock.u_switch_reset.first_reg/CLK``; 26 of 3,815 pins over 60 ps
   * - static drop
     - 1.28% on VDD, 1.09% on VSS, worst inside ``u_lane0``, at 548.9 mW for the whole block
   * - DRC, LVS, routing
     - 0 outside the stock classes, LVS passed, 0 router markers
   * - macros
     - 8 overlaps, one staging memory in each lane's notch (a fault of the tool; the notched check finds none)

Project checks in the same ``make signoff`` run: whole-block clock check 767.9 ps of insertion at ``g_stage[4].u_write.u_ram.u_ram/clk`` and 253.2 ps of skew at SS (``short``); 8 items passed and 10 failed (insertion at SS and TT, skew at every corner, in both modes); flat timing 109 items passed and 8 failed, all 72 drain link items passed; final-targets 33 of 34 (utilization 45.3% against 52%); scan shift 8 of 8 at the top and 72 of 72 flat; four-state simulation 16 of 16; clock-switch simulation 6 of 6.

Report excerpts
---------------

Global route (``logs/6_2_groute.log``)::

   ---------------------------------------------------------------------------------------
   M1                   0             0            0.00%             0 /  0 /  0
   M2              409486         91614           22.37%             0 /  0 /  0
   M3              500465         81995           16.38%             0 /  0 /  0
   M4              391792        100197           25.57%             0 /  0 /  0
   M5              581229         36578            6.29%             0 /  0 /  0
   M6             1259118        109341            8.68%             0 /  0 /  0
   M7             2583341         15103            0.58%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          5725431        434828            7.59%             0 /  0 /  0
   

Sign-off, ``slack`` and ``ir`` (``build/signoff/hcmp``)::

   fail setup/short/SS: -0.099214 ns (at least 0), g_stage[7].u_write.hit_pixel[2]_reg/QN to u_coder.word_exponent[4]_reg/D; 577 of 9223 endpoints miss, by 13.37 ns in all
   fail hold/short/FF: -0.004058 ns (at least 0), u_tdc_reset.second_reg/QN to g_stage[4].u_write.link_valid_reg/D; 1 of 9096 endpoints miss, by 0.004058 ns in all
   fail output_hold/shift/SS: -0.10094 ns (at least 0), u_regs.irq_reg/QN to irq; 69 of 169 endpoints miss, by 3.774 ns in all
   fail drop/VDD: 1.2814 % (at most 1), 8.97 mV at u_lane0 (35.724, 107.277)
   fail drop/VSS: 1.0939 % (at most 1), 7.66 mV at u_lane0 (35.654, 109.593)

Whole-block clock check (``make LEVEL=hcmp clock-check``)::

   FAIL short SS insertion from clk_tdc_a: 767.9 ps at g_stage[4].u_write.u_ram.u_ram/clk, at most 600 ps, over 35543 sinks
   FAIL short SS skew: 253.2 ps, from 514.7 ps at u_coder.line_budget[16]_reg/CLK, at most 100 ps
   FAIL short TT insertion from clk_tdc_a: 608.6 ps at g_stage[4].u_write.u_ram.u_ram/clk, at most 600 ps, over 35543 sinks
   FAIL short TT skew: 228.0 ps, from 380.6 ps at u_coder.line_budget[16]_reg/CLK, at most 100 ps
   FAIL short FF skew: 214.3 ps, from 308.6 ps at u_coder.line_budget[16]_reg/CLK, at most 100 ps
