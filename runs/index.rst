Runs
====

Each row is one run that decided something. Up to placement, slack is at the slow corner with ideal clocks and parasitics estimated from placement, in the ``short`` and ``long`` modes. Routed rows give the sign-off's figures over all corners.

The layout pictures are generated files. ``hcmp_place.png`` comes from top run 24 (top run 27 placed the top again to the same picture, byte for byte), ``hcmp_route.png`` and ``hcmp_route_small.png`` from top run 27, ``hcmp_lane_place.png`` and ``hcmp_lane_route.png`` from lane run 11, each written by the flow's image scripts (``flow/place/image.tcl``, ``flow/finish/image.tcl``) into ``build/LEVEL/reports/``. ``hcmp_route_small.png``, the README's picture, is ``hcmp_route.png`` scaled by ImageMagick: ``convert runs/hcmp_route.png -resize 1200x runs/hcmp_route_small.png``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS short / long (ps)
     - TNS short (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - synthesis
     - 4a142cf
     - lane
     - scan
     - not timed
     -
     -
     -
     -
     - 23,172 cells, 3,099 um2, 16.4% SLVT
   * - synthesis
     - 4a142cf
     - top
     - synthesis
     - not timed
     -
     -
     -
     -
     - 15,515 cells, 2,149 um2, 9.5% SLVT
   * - first placement, rectangular lane
     - 724fe0e
     - lane
     - global route estimate
     - +64.5 / +345.7
     - 0
     - not run
     - 0
     - not run
     - 63.07 x 156.87 um, 53.9%
   * - first placement, memories upright in a 45 um strip
     - 724fe0e
     - top
     - global route estimate
     - +15.6 / +589.5 (lanes untimed)
     - 0
     - not run
     - 0
     - not run
     - 526.18 x 204.93 um, 28.2% of own area
   * - staging memory trial (``trial_staging_memory.rst``)
     - 724fe0e
     - trial top
     - detailed route
     -
     -
     -
     -
     - 0 router violations
     - notch 21.06 x 31.05 um
   * - notched placement (``place_first.rst``)
     - 79dafb4
     - lane
     - global route estimate
     - +149.8 / +346.5
     - 0
     - not run
     - 0
     - not run
     - 63.07 x 167.13 um with the notch, 54.0%
   * - notched placement (``place_first.rst``)
     - 79dafb4
     - top
     - global route estimate
     - -161.5 / +342.1
     - -4,036
     - not run
     - 18,353
     - not run
     - 523.15 x 182.52 um, 52.2% of own area

   * - read chains and registered status (``place_chain.rst``)
     - 832d8d5
     - top
     - global route estimate
     - -3.9 / +342.1
     - -3.9
     - not run
     - 5,694
     - not run
     - 523.15 x 182.79 um, 52.2% of own area
   * - lane abstract with M6 open (``place_chain.rst``)
     - 832d8d5 and the abstract of the next commit
     - top
     - global route estimate
     - -3.9 / +342.1
     - -3.9
     - not run
     - 675
     - not run
     - as above

   * - routed lane, run 4 (``route_lane.rst``)
     - 3b198ab, before its reset-port hold change
     - lane
     - GDS and full sign-off
     - +73.5 / +265.5
     - 0
     - +10.5 (functional), -59.0 (``shift`` removal)
     - 0
     - 0 outside the stock classes
     - 63.07 x 167.13 um, 26,214 cells, 55.2% (sign-off figure)
   * - routed lane, run 5 (``route_lane.rst``)
     - 3b198ab
     - lane
     - GDS and full sign-off
     - +37.5 / +267.2
     - 0
     - +11.1
     - 0
     - 0 outside the stock classes
     - 63.07 x 167.13 um, 26,187 cells, 53.2% (sign-off figure)
   * - first clock tree of the top (``cts_top_first.rst``)
     - 3b198ab
     - top
     - clock tree
     - -267.9 / not run
     - -149,454
     - -250.3
     - 834 (placement estimate)
     - not run
     - 18,378 placed cells
   * - routed lane, run 6 (``route_lane.rst``), views read through a SPEF
     - ff15715 (lane scripts)
     - lane
     - GDS and full sign-off, SIGNOFF PASS, recorded
     - +73.4 / +265.4
     - 0
     - +12.4
     - 0
     - 0 outside the stock classes, LVS passed
     - 63.07 x 167.13 um, 26,218 cells, 55.2% (sign-off figure), 58.9% (project's check)
   * - top clock tree runs top3 to top11 (``cts_top_second.rst``)
     - between edfb2a7 and ff15715
     - top
     - clock tree, global route trials
     - +23.0 after the tree (top11), at SS, estimated
     - 0
     - +3.1 (``short``), +5.0 (``shift``) at FF after repair, estimated
     - 13,433 (topA, 3 rounds at 0.25) to 137 (top11, 30 rounds, 0 on M5 to M7)
     - not run
     - 523.15 x 184.68 um from topA, 51.3% after the tree
   * - top run 12 (``route_top.rst``)
     - 71179c5
     - top
     - global route, then detailed route
     - -450.9 at global route, at SS, estimated
     - -53,017.6
     - -137.8 at SS at global route
     - 124
     - 247 outside the stock classes, 761 router markers, 79 LVS shorts
     - 523.15 x 184.68 um, 20,679 cells, 51.4% of the top's own area
   * - lane run 7 (``route_lane_routed.rst``)
     - working copy between c3e3ede and 83a6d89
     - lane
     - sign-off
     - +69.0 / +265.1 (flow's final report)
     - 0
     - +12.9
     - 0
     - 0 markers; sign-off failed ``electrical`` (45 pins up to 353 ps against 320 ps)
     - 63.07 x 185.22 um, 54.1%
   * - top trials t1 to t3 (``top_strip.rst``)
     - working copy between c3e3ede and 83a6d89
     - top
     - global route
     - t1 -758.4, t2 -112.5, t3 -40.0 at global route before repair; t2 -1.6 and t3 +14.7 after
     - 
     - t1 -681.8, t2 -32.6, t3 +17.6 at SS before repair
     - t1 57 after 30 rounds (12,115 after the first), t2 and t3 0
     - not run
     - strip 11.34, 16.2 and 19.44 um; 49.3%, 42.7% and 39.2% placed
   * - lane run 8 (``route_lane_routed.rst``)
     - 83a6d89 and the ECO fixes after it
     - lane
     - sign-off
     - +28.2 / +267.1 (flow's final report)
     - 0
     - +12.2
     - 0
     - 0 markers
     - 63.07 x 185.22 um, 26,237 cells, 54.2%
   * - top run 13 (``top_strip.rst``)
     - 3f194c4
     - top
     - sign-off
     - -99.2 / +132.1
     - -13,370
     - -4.1 at FF; output hold -100.9 in ``shift``
     - 0
     - 0 outside the stock classes, 0 router markers, LVS passed
     - 523.15 x 204.12 um, 21,624 cells, 45.3% of the top's own area
   * - lane run 9 (``abutted_lanes.rst``)
     - c106fcf
     - lane
     - sign-off
     - +2.6 / +271.0
     - 0
     - +12.0
     - 0
     - 0 outside the stock classes, 0 router markers, LVS passed
     - 69.12 x 169.02 um, 26,196 cells, 54.1%, SLVT 12.3%
   * - trial t4 (``abutted_lanes.rst``), lane abstract from lane run 9's global route
     - c106fcf without the trunk repeaters and wide rule
     - top
     - global route
     - -41.5 after repair
     - -12,693
     -
     - 0 in the first pass
     -
     - 556.42 x 187.38 um, 58-row strip
   * - top run 14 (``abutted_lanes.rst``)
     - 670bd44
     - top
     - sign-off, after the setup ECO
     - met in every mode and corner
     - 0
     - -0.5 at FF (1 endpoint); output hold -39.6 to -49.3 in ``shift``
     - 0
     - 0 outside the stock classes, 0 router markers, LVS passed
     - 556.42 x 187.38 um (2.97 : 1), 20,029 cells, 51.2% of the top's own area, SLVT 10.1%
   * - top run 15 (``abutted_lanes.rst``)
     - 86d1dd1
     - top
     - sign-off, after the setup ECO
     - met in every mode and corner
     - 0
     - met but input hold in ``shift``: -1.8 at SS, -10.8 at FF (4 to 6 AHB inputs)
     - 0
     - 0 outside the stock classes, 0 router markers, LVS passed
     - 556.42 x 187.38 um (2.97 : 1), 22,371 cells, 52.6% of the top's own area, SLVT 11.1%
   * - top run 16, the release run (``release.rst``)
     - ee0cdc9 (built), 1cf44ab (judged)
     - top
     - sign-off, after the setup ECO
     - met in every mode and corner (sign-off); flat -115.7 at SS in ``short``
     - 0
     - met, worst +2.9 at FF
     - 0
     - 0 outside the stock classes, 0 router markers, LVS passed
     - 556.42 x 187.38 um (2.97 : 1), 22,152 cells, 52.5% of the top's own area, SLVT 9.9%
   * - top run 17, views with 200 ps on every lane input (``lane_input_slew.rst``)
     - cf61ddc's flow without the pixel inputs' 60 ps
     - top
     - global route; stopped
     - -138.9 (last route) / not timed
     - -14,159.2 (last route)
     - met at global route
     - 0
     - not run
     - 372 lane pixel inputs missing setup by up to 143.5 ps behind slow hold cells
   * - top run 18 (``lane_input_slew.rst``)
     - cf61ddc (built), f7f2a45 (judged)
     - top
     - sign-off, after the setup ECO
     - +30.4 / +185.9 (sign-off, SS); flat met
     - 0
     - met, worst +1.1 at FF (sign-off); flat -3.1 at FF in ``short`` (27 pixel inputs)
     - 0
     - 0 outside the stock classes, 0 router markers, LVS passed
     - 556.42 x 187.38 um (2.97 : 1), 22,499 cells, 52.7% of the top's own area, SLVT 11.6%
   * - top run 19 (``top_hold.rst``)
     - 0b9ad4d (built), 62f9002 (judged)
     - top
     - sign-off, after the setup and hold ECO
     - +8.9 / +174.0 (sign-off, SS; worst a pixel input into lane 4); flat met
     - 0
     - met, worst +9.2 at FF (sign-off); flat +5.2 at FF in ``long``, +8.1 in ``short``
     - 0
     - 0 outside the stock classes, 0 router markers, LVS passed
     - 556.42 x 187.38 um (2.97 : 1), 22,642 cells, 52.8% of the top's own area, SLVT 11.5%

.. list-table:: Verification runs
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff run --only lock,design,bench`` at both levels
     - d06ec3b, 12e8485
     - PASS, twelve runs, 0.999 events per pixel cycle
   * - ``signoff run --only mutants``, top
     - 492a80e
     - 2 of 2 items passed; four survivors, three of them caught by later bench checks
   * - ``signoff run --only mutants``, top
     - 832d8d5
     - 29 of 30 and 20 of 20 caught; survivor 29 forces pixel 7's exponent write in lane 5's staging write, which every complete drain ends with, so no port shows it
   * - ``signoff run --only coverage`` at both levels
     - 832d8d5
     - PASS; top 99.6% of lines and 99.3% of branches (lane RTL included), lane 3 of 3 items
   * - ``signoff run --only mutants``, lane
     - 0d66e8a
     - 28 of 30 caught (93.3%); survivors are a hold enable with no effect at the ports and the clock switch's interlock
   * - ``make switch-sim`` on the synthesized netlists
     - netlists synthesized before 492a80e
     - 6 passed, 0 failed; shortest pulse 0.500 ns, settled 12.8 ns after the select
   * - ``make scan-sim LEVEL=hcmp_lane``
     - netlists synthesized before 492a80e
     - 8 passed, four chains of 996
   * - ``make xcheck``
     - RTL and netlists before 492a80e
     - 16 passed
   * - ``signoff run --only gatesim`` on the routed lane of run 4
     - 3b198ab
     - PASS, 24 of 24 items in 364 s
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input
     - 3b198ab
     - 10 passed, 0 failed in 1,513 s
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input
     - 1dc12b0
     - 10 passed, 0 failed in 1,590 s
   * - ``make LEVEL=hcmp_lane clock-check`` on the lane's sign-off run
     - ff15715, lane run 6
     - 18 passed; insertion at most 446.0 ps (SS, ``short``), skew at most 42.8 ps; no clock transition limit in the constraints
   * - ``make LEVEL=hcmp_lane final-targets``
     - ff15715, lane run 6
     - 19 passed, 1 failed: utilization 58.9% against 54% within 53 to 55%
   * - ``make LEVEL=hcmp_lane scan-sim`` on the lane's final netlist
     - ff15715, lane run 6
     - 8 passed, four chains of 996
   * - ``make model`` (pipeline model)
     - 724fe0e
     - 9,930,170 states in 210 s, every property holds; four planted faults each give a counterexample
   * - ``make signoff`` (lane run 8, top run 13)
     - 3f194c4
     - 10 of 14 steps passed in 114 min; failed: the top's sign-off run, its clock check, flat timing (109 passed, 8 failed) and its final-targets (utilization); lane SIGNOFF PASS with 28 checks, flat scan shift 72 of 72, clock-switch 6 of 6, four-state 16 of 16
   * - ``signoff run signoff/hcmp_lane.toml --record`` on lane run 8
     - 3f194c4
     - SIGNOFF PASS, 27 checks, figures written to ``runs/signoff.csv``
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 4 cores
     - 042c3cf
     - 10 passed, 0 failed in 1,560 s
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 8 cores
     - e063ea6
     - 10 passed, 0 failed in 1,448 s
   * - ``signoff run --only bench,coverage,mutants`` at both levels, 4 cores, and ``tb/formal/mutant_proofs.py --bad``
     - eef990c with the proofs of ``tb/formal``
     - Both levels passed all three checks. The lane caught 28 of 30 and 20 of 20 with survivors 9 and 21, and the top 29 of 30 and 20 of 20 with survivor 29, as before. The proofs gave 6 passed, 0 failed and answer the three survivors (design review 30 to 32).
   * - ``make switch-sim-timed`` (``switch_sim_timed.rst``), lane run 8 and top run 13, SDF from the layouts
     - eef990c with the timed bench
     - 6 passed, 1 failed at SS and at FF: 32 switches, shortest phase 0.467 ns (SS) and 0.481 ns (FF), the lanes' steady distortion of ``clk_tdc_a``, settled within 9.096 ns and 9.335 ns; near-edge requests not all placed with delays; 88 min
   * - ``signoff run signoff/hcmp_lane.toml`` on lane run 9, 4 cores
     - c106fcf
     - SIGNOFF FAIL only on ``record``: 28 passed; setup +2.6 ps and wire length moved more than 2% from lane run 8's row
   * - ``signoff run signoff/hcmp_lane.toml --record --only slack,routing`` on lane run 9
     - c106fcf
     - setup, hold, period and wire length written to ``runs/signoff.csv``
   * - ``make LEVEL=hcmp_lane clock-check``, ``final-targets``, ``scan-sim`` on lane run 9
     - c106fcf
     - 18 passed (insertion 353.6 ps, skew 46.9 ps at SS); 20 of 20; 8 of 8
   * - ``make LEVEL=hcmp scan-sim`` and ``make xcheck`` on the final netlists of lane run 9 and top run 14
     - 670bd44
     - 8 of 8; 16 of 16
   * - ``signoff run signoff/hcmp.toml`` on top run 14 after the ECO
     - 670bd44
     - SIGNOFF FAIL: 22 passed; failed ``ir`` and ``goals`` only on their stale pending rows, ``levels`` on the lane's last full run; open ``slack``, ``clocks``, ``electrical``, ``macros``, ``record``
   * - ``make LEVEL=hcmp clock-check``, ``flat-timing``, ``final-targets`` on top run 14 after the ECO
     - 670bd44
     - 18 passed (504.0 ps and 75.2 ps at SS); 110 passed, 7 failed; 35 of 35
   * - ``make switch-sim-timed`` and ``switch-sim-timed-negative`` on lane run 8 and top run 13 (``switch_sim_timed.rst``)
     - the bench of ab6eb61
     - SS and FF 7 of 7 each, shortest phase 0.467 ns (SS, against 0.467 ns allowed), longest settling 9.361 ns (FF), in 109 min; negative cases 5 of 5 in 51 min
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 4 cores, loaded machine
     - ab6eb61
     - 10 passed, 0 failed in 1,971 s
   * - ``signoff run signoff/hcmp_lane.toml`` on lane run 9 with its renewed record
     - 7272c4a
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/hcmp.toml`` on top run 15
     - 86d1dd1
     - SIGNOFF FAIL: 25 passed; failed ``clocks`` and ``electrical`` only on their stale pending rows; open ``slack`` (input hold in ``shift``), ``macros``, ``record``
   * - ``make LEVEL=hcmp clock-check``, ``flat-timing``, ``final-targets`` on top run 15
     - 86d1dd1
     - 18 passed (522.9 ps and 79.7 ps at SS); 117 passed, 0 failed; 35 of 35
   * - ``make LEVEL=hcmp scan-sim`` and ``make xcheck`` on the final netlists of lane run 9 and top run 15
     - 86d1dd1
     - 8 of 8; 16 of 16
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 8 cores
     - 6063195
     - 10 passed, 0 failed in 1,427 s
   * - ``make LEVEL=flat scan-sim`` on the final netlists of lane run 9 and top run 15
     - 86d1dd1
     - 72 passed, 0 failed (36 chains) in 2,937 s
   * - ``SIGNOFF_CLEAN=1 make signoff THREADS=8`` on a clean clone (``release.rst``)
     - ee0cdc9
     - both levels built from nothing (lane 3,043 s, identical to lane run 9; top 5,855 s, top run 16); the sign-off and check steps failed at once, since they started before the sign-off runs had written the netlists they read; stopped
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 6 cores beside an 8-thread flow run
     - ee0cdc9
     - 10 passed, 0 failed in 1,172 s
   * - ``signoff run signoff/hcmp_lane.toml --release -j 6`` on lane run 9 from the release build
     - ee0cdc9
     - SIGNOFF PASS, 29 checks, 1,498 s
   * - ``make signoff THREADS=8`` on the release build (nothing rebuilt)
     - 1cf44ab
     - 12 of 14 steps passed in 106 min; failed ``signoff-hcmp`` (killed by the out-of-memory killer) and ``flat-timing`` (115 passed, 2 failed: -115.7 ps at SS in ``short``); lane SIGNOFF PASS (29 checks), final-targets 20 of 20 and 35 of 35, clock-check 18 and 18 (512.5 ps, 61.6 ps at SS), scan-sim 8, 8 and 72 of 72, xcheck 16 of 16, switch-sim 6 of 6
   * - ``signoff run signoff/hcmp.toml --record -j 4`` on top run 16
     - 1cf44ab
     - SIGNOFF FAIL: 26 passed; ``slack`` and ``record`` failed only on stale pending rows (removed), ``electrical`` on 2 slew pins; open ``macros``; the top's first row in ``runs/signoff.csv``
   * - ``make switch-sim-timed`` on lane run 9 and top run 16 (``switch_sim_timed.rst``)
     - 1cf44ab
     - SS and FF, 18 passed, 0 failed in 5,531 s; shortest phase 0.482 ns (SS, allowed 0.482 ns), longest settling 9.388 ns
   * - flat slew count, ``report_check_types -max_slew`` in the flat-timing session, ``short`` at SS, by hand
     - 1cf44ab
     - top run 16: 105 pins over, 103 in the lanes, up to 1,012.8 ps; top run 15: 103 pins, 102 in the lanes, up to 1,004.4 ps
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 6 cores beside a sign-off run
     - 1cf44ab
     - 10 passed, 0 failed in 1,330 s
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 8 cores, otherwise idle machine
     - 2392f2b
     - 10 passed, 0 failed in 995 s
   * - ``make flat-timing`` with its new slew and capacitance item, on lane run 9 and top run 16 (``short`` at SS, and ``shift`` at FF)
     - cf61ddc, f7f2a45
     - ``short`` SS: 11 passed, 3 failed (control -115.7 ps, setup, 105 pins over their limits, 103 in the lanes); ``shift`` FF: 13 passed, 1 failed (85 pins over, all in the lanes)
   * - view read-back (``flow/views/check.tcl``) on the release views and on the views with input limits
     - cf61ddc
     - release views: 13 passed, 3 failed (no data input with a ``max_transition``, each corner); new views: 16 passed, 0 failed
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 6 cores beside a flow run
     - cf61ddc
     - 11 passed, 0 failed in 1,339 s (the mutant proofs among them, 626 s)
   * - ``signoff run signoff/hcmp.toml --record -j 6`` on top run 18
     - f7f2a45
     - SIGNOFF OPEN: 28 passed; open ``macros`` (tool row) only; 14 figures written to ``runs/signoff.csv``
   * - ``make LEVEL=hcmp clock-check``, ``flat-timing``, ``final-targets`` on top run 18
     - f7f2a45
     - 18 passed (518.1 ps and 70.4 ps at SS); 125 passed, 1 failed (hold -3.1 ps at FF in ``short``, 27 pixel inputs); 35 of 35
   * - ``make LEVEL=hcmp scan-sim``, ``make LEVEL=flat scan-sim``, ``make xcheck``, ``make switch-sim`` on the final netlists of lane run 9 and top run 18
     - f7f2a45
     - 8 of 8; 72 of 72 in 3,761 s; 16 of 16; 6 of 6 (shortest phase 0.500 ns, settled within 9.246 ns)
   * - ``make switch-sim-timed`` on lane run 9 and top run 18 (``lane_input_slew.rst``)
     - f7f2a45
     - SS and FF, 18 passed, 0 failed in 5,972 s; shortest phase 0.483 ns (SS, allowed 0.481 ns), longest settling 9.391 ns
   * - ``make handoff HANDOFF_JOBS=3 THREADS=1`` on lane run 9 and top run 18
     - f7f2a45
     - 264 passed, 0 failed in 2,656 s
   * - ``SIGNOFF_CLEAN=1 make signoff THREADS=8 CORES=8-14`` on a clean clone (``lane_input_slew.rst``)
     - f7f2a45
     - both levels built from nothing, byte for byte lane run 9 and top run 18 (the GDS but its time stamps); 7 steps passed (builds, lane sign-off PASS with 29 checks, final-targets at both levels, the lane's scan-sim and clock-check); stopped by the session's end during the top's sign-off run
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 6 cores beside a sign-off run
     - c8cfe93
     - 11 passed, 0 failed in 1,390 s
   * - ECO trial on top run 18's routed database, in a scratch folder (``top_hold.rst``)
     - 0b9ad4d (its ECO stage)
     - hold at FF from +1.1 to +5.1 ps by 116 RVT swaps (one step a round: +2.5, then +5.1 ps); setup +30.4 to +25.0 ps; the pixel paths' one hold buffer could give no more
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 6 cores beside two flow runs
     - 62f9002
     - 11 passed, 0 failed in 1,601 s
   * - ``signoff run signoff/hcmp.toml --record -j 6`` on top run 19
     - 62f9002
     - SIGNOFF OPEN: 28 passed; open ``macros`` (tool row) only; setup +8.9 ps, hold +9.2 ps; 14 figures written to ``runs/signoff.csv``
   * - ``make flat-timing``, ``make LEVEL=hcmp clock-check``, ``final-targets`` on top run 19
     - 62f9002
     - 126 passed, 0 failed (hold at FF +8.1 ps in ``short``, +5.2 ps in ``long``); 18 passed (515.4 ps and 68.3 ps at SS); 35 of 35
   * - ``make LEVEL=hcmp scan-sim``, ``make LEVEL=flat scan-sim``, ``make xcheck``, ``make switch-sim`` on the final netlists of lane run 9 and top run 19
     - 62f9002
     - 8 of 8; 72 of 72 in 2,896 s; 16 of 16; 6 of 6 (shortest phase 0.500 ns, settled within 9.246 ns)
   * - ``make switch-sim-timed`` on lane run 9 and top run 19
     - 62f9002
     - SS and FF, 18 passed, 0 failed in 4,081 s; shortest phase 0.484 ns (SS, allowed 0.482 ns), longest settling 9.388 ns
   * - hand-off views' lane read-back (``flow/views/check.tcl``) on the hand-off of top run 18 and on views with the input limits
     - 62f9002
     - top run 18's hand-off: 13 passed, 3 failed (0 of 121 data inputs with a ``max_transition``, each corner); new views: 16 passed, 0 failed
   * - ``make handoff HANDOFF_JOBS=3 THREADS=1`` on lane run 9 and top run 19
     - 62f9002
     - 280 passed, 0 failed in 1,594 s; load slacks equal sign-off's in all 18 cases
   * - ``SIGNOFF_CLEAN=1 make signoff THREADS=8 CORES=8-14`` on a clean clone (``top_hold.rst``)
     - 0b9ad4d
     - 13 of 14 steps passed in 269 min; both levels byte for byte lane run 9 and top run 19 (the GDS but its time stamps); lane SIGNOFF PASS; every project check passed; ``signoff-hcmp`` killed by the out-of-memory killer after 543 s beside a CI run, no verdict
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 6 cores beside the clean run
     - ff947bd
     - 11 passed, 0 failed in 1,090 s
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 8 cores, otherwise idle machine
     - 526ea3d
     - 11 passed, 0 failed in 882 s
   * - ``SIGNOFF_CLEAN=1 make signoff THREADS=8 SIGNOFF_JOBS=6 CORES=4-14`` on a clean clone, first start (``clean_signoff.rst``)
     - 526ea3d
     - stopped after 57 min at the top's detailed routing: the lane was not lane run 9 (8,165 cells mirrored after legalization against 8,164; flow ECO setup +14.5 ps, hold +10.3 ps)
   * - the lane's placement stage again from lane run 9's floorplan, in scratch folders (``clean_signoff.rst``)
     - 526ea3d
     - ``THREADS=8``: lane run 9's placement in 13 of 16 runs, the same other placement in 3; ``THREADS=1``: lane run 9's placement in 14 of 14
   * - ``SIGNOFF_CLEAN=1 make signoff THREADS=8 SIGNOFF_JOBS=6 CORES=8-14`` on a clean clone, alone on the machine (``clean_signoff.rst``)
     - 526ea3d
     - 13 of 14 steps passed in 228 min (lane 2,363 s, top 4,834 s), both levels byte for byte lane run 9 and top run 19 (the GDS but its time stamps); lane SIGNOFF PASS (29 passed); top SIGNOFF OPEN (29 passed, open ``macros`` only), counted as the failed step; every project check passed (flat timing 126 of 126, flat scan 72 of 72)
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 8 cores, otherwise idle machine
     - 2a215dd
     - 11 passed, 0 failed in 878 s
   * - ``make switch-dcd``, ``switch-sim``, ``switch-sim-timed`` and its negative cases with the fixed allowance, on lane run 9 and top run 19 (``switch_sim_timed.rst``)
     - 3bb0002
     - distortion 17.5 ps at most against the 40 ps budget (39.1 ps with its derate); timed 18 of 18, shortest phase 0.484 ns at SS (16 ps short of 500 ps), 0.492 ns at FF; negative cases 8 of 8, the new ``narrow`` case caught
   * - the lane's placement stage at one thread from lane run 9's floorplan, in scratch folders and the checkout (``placement_repeat.rst``)
     - 32eb9f0 and one-thread trials
     - 6 runs gave the other placement, 7 lane run 9's, 1 in the checkout the other: one thread does not decide it; the logs part at the mirroring step
   * - the placement stage with ``mirror_cells`` in place of ``optimize_mirroring`` (``placement_repeat.rst``)
     - e967210
     - lane 9 of 9 runs the same (``86fb2545``, 6,511 cells mirrored), in four environments and core sets; top 5 of 5 the same (``0844f599``), two of them on lane views with their timing groups in another order
   * - lane run 10: ``make signoff THREADS=8 CORES=4-11 SIGNOFF_RECORD=1`` in the checkout, other runs beside it (``placement_repeat.rst``)
     - e967210, with the ``make signoff`` of f140b8d
     - SIGNOFF PASS (28 passed, record written): setup +18.8 ps at SS in ``short``, hold +10.9 ps at FF in ``shift``, drop 1.36%; 26,198 cells, SLVT 12.3%, utilization 54.1%; final-targets 20 of 20, scan shift 8 of 8, clock-check 18 of 18 (351.8 ps and 40.3 ps at SS); its later stages again in a scratch folder gave the same databases, DEF, netlist and GDS (time stamps aside), and the views the same arcs in another order
   * - CI (``make ci``) on a clean clone, empty HOME, no standard input, 7 cores beside the top's routing
     - 2397aa7
     - 11 passed, 0 failed in 1,382 s
   * - top run 20: the same ``make signoff`` (``placement_repeat.rst``)
     - e967210, with the ``make signoff`` of f140b8d
     - SIGNOFF FAIL (26 passed; failed ``electrical``: 7 gate enables of the coder up to 333.2 ps at SS against 320 ps; ``clocks``: 9 clock pins of the coder at 70.4 ps at TT against 60 ps; open ``macros``): setup +30.7 ps at SS in ``short``, hold +9.5 ps at FF, drop 0.785%, 22,938 cells; final-targets 35 of 35, scan shift top 8 of 8, xcheck 16 of 16, switch-sim 6 of 6, clock-check 18 of 18 (510.7 ps, 57.8 ps); flat timing 117 passed, 9 failed (the same enables in every mode and corner, timing met); its placement, tree and global route again in a scratch folder gave the same databases
   * - the whole ``make signoff THREADS=8 CORES=4-11 SIGNOFF_RECORD=1`` of lane run 10 and top run 20, with scratch builds and simulations beside it
     - f140b8d
     - 12 of 14 steps passed in 286 min, failed: signoff-hcmp flat-timing; scan shift flat 72 of 72 (3,090 s); peak 42.4 GB in use, 96 minutes in, with two lane routings and three simulations beside it
   * - the top's later stages from top run 20's placement with nets of more than 64 sinks split, then ``signoff run signoff/hcmp.toml -j 6``, in a scratch folder (``top_coder_gates.rst``)
     - 2e8823e with ``set_max_fanout 64`` in ``flow/cts/top.tcl``
     - SIGNOFF FAIL: ``electrical`` passed (19 of 19); ``clocks`` failed on 9 pins of ``u_coder.inferred_gate_28`` at 67.6 ps at TT, a gate 57.6 um from its flops; ``slack`` 72 of 72 (setup +31.4 ps at SS, hold +8.1 ps at FF); ``levels`` and ``record`` failed for want of the lane's sign-off run in that folder
   * - top run 21: ``make LEVEL=hcmp THREADS=8 finish`` from top run 20's placement in two scratch folders side by side, then ``signoff run signoff/hcmp.toml -j 6`` in the checkout (``top_coder_gates.rst``)
     - 1f62110
     - both builds the same at every stage (final odb ``f0bc8454``, DEF ``256545dc``, netlist ``c022afcc``, GDS ``dfe09eae`` without time stamps); SIGNOFF FAIL: ``slack`` setup -9.4 ps at SS on 243 pixel inputs (321 hold cells from the global route's hold session), ``electrical`` 10 pins of one 42-sink coder net at 330.7 ps at FF; ``clocks`` passed (no flop clock pin over 50 ps at TT); 26 passed in all, hold +8.5 ps at FF, open ``macros``
   * - scratch runs of the top's tree and global route stages from top run 20's placement, stopped at global route (``top_pixel_hold.rst``)
     - 1f62110 with ``set_max_fanout 32``, then with the port buffers stepped for hold
     - split at 32 sinks: last global route -243.5 ps at SS (TNS -37.8 ns), 9 pins over the slew limit; port buffers stepped: 164 lane pins rebuffered for their 60 ps transition limit, pixel inputs -57.0 ps on the last route; both dropped
   * - top run 22: ``make LEVEL=hcmp THREADS=8 finish`` in the checkout (``CORES=7-14``), then ``signoff run signoff/hcmp.toml -j 6 --record`` (``top_pixel_hold.rst``)
     - 7e1e3c2
     - SIGNOFF OPEN, 28 passed, open ``macros`` alone: setup +16.1 ps at SS in ``short``, +158.0 ps in ``long``, hold +8.5 ps at FF, no pin over a slew or capacitance limit, clock slew 44.7 ps at TT, drop 0.785%, 22,895 cells, SLVT 12.6%, utilization 52.9%; final-targets 35 of 35, clock-check 18 of 18 (508.5 ps, 56.6 ps), flat timing 126 of 126 (setup +14.9 ps, hold +8.5 ps), xcheck 16 of 16, switch-sim 6 of 6, scan shift top 8 of 8; placement ``0844f599`` again, final odb ``577ac3cb``, DEF ``3f5d8f02``, netlist ``23074d8c``
   * - top run 22's second build in a scratch folder (``CORES=0-6``), from placement on the lane views as the committed writer gives them (``top_pixel_hold.rst``)
     - 7e1e3c2
     - every stage the same as the first build's (final odb ``577ac3cb``, DEF ``3f5d8f02``, netlist ``23074d8c``, GDS ``44273fcc`` without time stamps), though its lane views had two groups per clock pin in the other order
   * - the lane's later stages from lane run 10's placement with the flow of 7e1e3c2, in a scratch folder (``top_pixel_hold.rst``)
     - 7e1e3c2
     - every database, the DEF, the netlist and the abstract the same as lane run 10's (final odb ``9c02d279``); the timing views the same but for the order of the clock tree path groups against the copies that top runs 21 and 22 read
   * - release 1.1 run: ``SIGNOFF_CLEAN=1 make signoff`` on a clean clone, alone on the machine to the end of the top's sign-off run (run record "Release 1.1 run")
     - 334dc1c
     - 13 of 14 steps passed in 212 min, peak 37.4 GB in use, failed ``signoff-hcmp`` (SIGNOFF OPEN, 29 passed, open ``macros`` alone); lane SIGNOFF PASS (29 passed); every database, DEF, netlist, view and GDS digest of both levels the same as lane run 10's and top run 22's; every project check passed (flat timing 126 of 126, flat scan 72 of 72)
   * - ``signoff run --release -j 6`` at each level on the release run's layouts (run record "Release 1.1 run")
     - 334dc1c
     - lane: SIGNOFF PASS, 29 passed (1,356 s); top: SIGNOFF FAIL, 29 passed, failed ``macros`` alone, the tool's bounding-box overlap (2,705 s)
   * - ``make switch-dcd``, ``switch-sim-timed`` and ``switch-sim-timed-negative`` on the release run's layouts (run record "Release 1.1 run")
     - 334dc1c
     - distortion 17.0 ps at most at SS (38.9 ps derated) against the 40 ps budget; timed 18 of 18, shortest phase 0.483 ns at SS (17 ps short of 500 ps), 0.488 ns at FF, settled within 9.384 ns; negative cases 8 of 8
   * - ``make handoff HANDOFF_JOBS=3 THREADS=1`` on the release run (run record "Release 1.1 run")
     - 334dc1c
     - 280 passed, 0 failed in 1,967 s; the read-back timer's 18 worst setup and hold slacks equal the sign-off runs'; manifest of 44 files with SHA-256 in the run record
   * - formal runs ``lane_21`` and ``bad_mask`` with the pixel harness's bank signals written from the pixel's header (``tb/formal/mutant_proofs.py --bad lane_21 bad_mask``)
     - 334dc1c with the harness change
     - 2 passed, 0 failed: ``lane_21`` PASS as expected (394 s), ``bad_mask`` FAIL as expected (364 s)
   * - lane run 11: ``make LEVEL=hcmp_lane THREADS=8 finish lane-final-views`` in the checkout, then ``signoff run signoff/hcmp_lane.toml -j 6 --record`` (run record "Port faults of release 1.1")
     - ed8d274
     - SIGNOFF PASS, 28 passed: setup +79.6 ps at SS in ``short``, +271.6 ps in ``long``, hold +10.5 ps at FF, drop 1.37%, clock slew 25.5 ps at TT, 23,112 cells synthesized, 26,094 routed; final-targets 20 of 20 (utilization 54.0%), clock-check 18 of 18 (346.8 ps, 44.1 ps at SS), scan shift 8 of 8; its global route again with the groute script's new comment gave the same database
   * - top run 23, first try: ``make LEVEL=hcmp THREADS=8 finish``, stopped at global route (run record "Port faults of release 1.1")
     - ed8d274 with the drop counts through an 8:1 multiplexer
     - global route ended with 2 overflow on M4 at x = 304.4 um under lane 4, among the sequencer's cells; stopped
   * - top run 23, second try: the same, drop counts summed in chains from the lanes' pins
     - ed8d274 with the chains unregistered at their inputs
     - no overflow; last global route -150.6 ps at SS (``u_lane3/st_drops[0]`` into ``u_seq.left_drops[3][17]``); stopped in detailed routing
   * - top run 23: ``make LEVEL=hcmp THREADS=8 finish`` in the checkout, then ``signoff run signoff/hcmp.toml -j 6 --record`` (run record "Port faults of release 1.1")
     - ed8d274
     - SIGNOFF FAIL, 27 passed, failed ``goals`` (die 105,012 um2 against at most 104,600 um2), open ``macros``: setup +31.3 ps at SS in ``short``, +211.3 ps in ``long``, hold +2.5 ps at FF, no pin over a slew or capacitance limit, clock slew 43.1 ps at TT, drop 0.761%, 23,930 cells, SLVT 9.8%, utilization 52.6%, 556.416 x 188.730 um; final-targets 35 of 35, scan shift top 8 of 8; ``make switch-dcd`` 7 passed, 1 failed (18.87 ps at SS, 41.7 ps derated against 40 ps)
   * - CI (``.ci/run``) on a clean clone with an empty HOME, 8 cores beside the top's sign-off run
     - e68ac0c
     - 13 passed, 0 failed in 1,054 s
   * - project checks on lane run 11 and top run 23, side by side after the sign-off runs
     - ed8d274
     - clock-check top 17 passed, 1 failed (skew 108.3 ps at SS in ``long``, 92.7 ps in ``short``; insertion 499.4 ps); flat timing 126 of 126 (setup +17.7 ps at SS, hold +8.3 ps at FF); xcheck 16 of 16; switch-sim 6 of 6 (shortest phase 0.500 ns, settled within 9.246 ns); scan shift top 8 of 8, flat 72 of 72 (2,770 s); ``make handoff HANDOFF_JOBS=3 THREADS=1`` 280 passed, 0 failed (2,021 s)
   * - CI (``.ci/run``) on a clean clone with an empty HOME, 8 cores beside the project's checks
     - 9833cf9
     - 13 passed, 0 failed in 1,156 s
   * - ``signoff run signoff/hcmp.toml --only macros`` on top run 23's layout with signoff 1.6d
     - 8a40750
     - OPEN, 10 of 11 items passed: the same 8 overlaps of the staging memories with their lanes' bounding boxes
   * - top run 24, first try: ``make LEVEL=hcmp THREADS=8 finish`` with end margins of 0.432 um, inverter pairs in the lane trunks, early leaves delayed at 10 ps and the top's root delayed to its nearest buffer (run record "Top outline and skew: top run 24")
     - cb9a132 with those changes
     - die 553.824 x 188.730 um; stopped at global route: 576 pixel inputs under the 15 ps hold margin at FF, 87 left at -6.9 ps
   * - top run 24, second try: the same with the root matched as before
     - cb9a132 with those changes
     - 79 pixel inputs left at -6.5 ps, last global route -43.9 ps at SS (TNS -6,934 ps); stopped in detailed routing
   * - scratch try on cores 0-6: buffers in the trunks, early leaves delayed at 10 ps
     - cb9a132 with that change
     - 72 pixel inputs left at -3.1 ps, last global route -91.0 ps (TNS -810.4 ps); stopped in detailed routing
   * - CI (``.ci/run``) on a clean clone with an empty HOME, 7 cores beside top run 24
     - cb9a132
     - 13 passed, 0 failed in 1,084 s
   * - top run 24: ``make LEVEL=hcmp THREADS=8 CORES=7-14 finish`` in the checkout on lane run 11, then ``signoff run signoff/hcmp.toml -j 6 --record`` (run record "Top outline and skew: top run 24")
     - cb9a132
     - SIGNOFF FAIL, 26 passed, failed ``slack`` (hold -1.1 ps at FF in ``long`` on 6 pixel inputs of lane 3) and ``electrical`` (``u_lane3/scan_in[0]`` at 256.6 ps at SS against 200 ps), open ``macros``; ``goals`` passed (die 104,523 um2); setup +31.2 ps at SS in ``short``, +217.9 ps in ``long``, clock slew 44.3 ps at TT, drop 0.761%, 23,781 cells, SLVT 8.8%, utilization 52.5%; 0 router markers
   * - routed ECO on a copy of top run 24's database: 14 hold cells stepped, one buffer halfway on ``u_lane3/scan_in[0]``, the changed nets routed again (run record "Top outline and skew: top run 24")
     - cb9a132 with the ECO
     - detailed route from 394 markers stopped in its second iteration with DRT-1231 on ``u_seq.lane_counts[30]_reg/SE``, a cell that it had not changed; not in the flow
   * - project checks on lane run 11 and top run 24, side by side after the sign-off run
     - cb9a132
     - clock-check top 18 of 18 (skew 64.4 ps at SS in ``short``, 91.6 ps in ``long``; insertion 518.5 ps); final-targets 35 of 35; flat timing 126 of 126 (setup +10.8 ps at SS, hold +8.6 ps at FF); xcheck 16 of 16; switch-sim 6 of 6 (shortest phase 0.500 ns, settled within 9.246 ns); scan shift top 8 of 8, flat 72 of 72 (2,424 s); ``make handoff HANDOFF_JOBS=3 THREADS=1`` 280 passed, 0 failed (1,814 s); ``make switch-dcd`` 7 passed, 1 failed (19.73 ps at SS, 43.33 ps derated against 40 ps); ``make switch-sim-timed`` 18 passed, 0 failed (3,409 s; shortest phase 0.484 ns at SS, 0.492 ns at FF; settled within 9.405 ns); ``make switch-sim-timed-negative`` 8 passed, 0 failed (2,486 s)
   * - routed ECO, second try, on a copy of top run 24's database: the same edits, with the nets of ``u_seq.lane_counts[30]_reg`` taken off too (run record "Top outline and skew: top run 24")
     - cb9a132 with the ECO
     - 0 router markers in 5,401 s at 8 threads; the ECO's own timing read hold +3.1 ps at FF in ``long``, ``u_lane3/scan_in[0]`` at 64.7 ps at SS, setup +13.6 ps at SS in ``short``
   * - ``signoff run signoff/hcmp.toml --only macros`` on top run 24 (the tool row tried again)
     - 8235def
     - OPEN, 10 of 11 items: the same 8 bounding-box overlaps at the lanes' notches
   * - CI (``.ci/run``) on a clean clone with an empty HOME, 7 cores beside top run 25's ECO
     - 8235def
     - 13 passed, 0 failed in 1,034 s
   * - top run 25: ``make LEVEL=hcmp THREADS=8 CORES=7-14 finish`` in the checkout, from top run 24's routed database, then ``signoff run signoff/hcmp.toml -j 6 --record`` (run record "Top ECO: top runs 25 and 26")
     - bdd917d
     - SIGNOFF OPEN, 28 passed, open ``macros`` alone: setup +13.6 ps at SS in ``short`` (``pix_bin[168]`` into lane 2), +217.9 ps in ``long``, hold +3.1 ps at FF in ``long``, +8.6 ps in ``short``, no pin over a slew or capacitance limit (worst 194.2 ps against 200 ps), clock slew 44.4 ps at TT, drop 0.761%, 23,782 cells; the ECO stepped 14 hold cells and added one buffer, and routed them with 0 markers in 3,052 s after a first try that stopped with DRT-1231
   * - project checks on lane run 11 and top run 25, side by side after the sign-off run
     - bdd917d
     - clock-check top 18 of 18 (skew 64.9 ps at SS in ``short``, 92.1 ps in ``long``; insertion 518.7 ps); final-targets 35 of 35; flat timing 125 passed, 1 failed (setup -7.6 ps at SS in ``short`` on ``pix_bin[168]`` and ``pix_bin[232]``, hold +8.6 ps at FF); xcheck 16 of 16; switch-sim 6 of 6 (0.500 ns, 9.246 ns); scan shift top 8 of 8, flat 72 of 72 (2,150 s); ``make handoff HANDOFF_JOBS=3 THREADS=1`` 280 passed, 0 failed (1,517 s); ``make switch-dcd`` 7 passed, 1 failed (19.76 ps at SS, 43.39 ps derated against 40 ps); ``make switch-sim-timed`` 18 passed, 0 failed (2,823 s; shortest phase 0.481 ns at SS, 0.492 ns at FF; settled within 9.405 ns)
   * - top run 26: ``make LEVEL=hcmp THREADS=8 CORES=7-14 finish`` in a second checkout of the commit with a copy of the build folder, from top run 24's routed database, then ``signoff run signoff/hcmp.toml -j 6 --record`` (run record "Top ECO: top runs 25 and 26")
     - 70336ea
     - SIGNOFF OPEN, 28 passed, open ``macros`` alone: setup +28.5 ps at SS in ``short`` (``pix_bin[204]`` into lane 3), +217.9 ps in ``long``, hold +2.8 ps at FF in ``long``, +8.6 ps in ``short``, +6.5 ps in ``shift``, no pin over a slew or capacitance limit, clock slew 44.4 ps at TT, drop 0.761%, 23,782 cells; the ECO took back the two steps to HB3xp67, stepped 12 hold cells and added one buffer, routed with 0 markers in 2,503 s after a first try that stopped with DRT-1231
   * - project checks on lane run 11 and top run 26, in the second checkout beside its sign-off run
     - 70336ea
     - flat timing 126 of 126 (setup +6.8 ps at SS, hold +8.6 ps at FF); clock-check top 18 of 18 (skew 65.8 ps at SS in ``short``, 92.1 ps in ``long``; insertion 518.7 ps); final-targets 35 of 35; xcheck 16 of 16; switch-sim 6 of 6 (0.500 ns, 9.246 ns); scan shift top 8 of 8, flat 72 of 72 (2,660 s); ``make handoff HANDOFF_JOBS=3 THREADS=1`` 280 passed, 0 failed (1,519 s); ``make switch-dcd`` 7 passed, 1 failed (19.76 ps at SS, 43.39 ps derated against 40 ps); ``make switch-sim-timed`` 18 passed, 0 failed (2,955 s; shortest phase 0.482 ns at SS, 0.492 ns at FF; settled within 9.405 ns)
   * - CI (``.ci/run``) on a clean clone with an empty HOME, 7 cores beside top run 26's checks
     - fa23d5f
     - 13 passed, 0 failed in 1,075 s
   * - ``signoff run signoff/hcmp_lane.toml -j 6 --record`` on lane run 11, after the ECO stage's comments changed (the lane's ECO stage, rebuilt with them, wrote the same database, MD5 e76eebc2...)
     - 09a1f55
     - SIGNOFF PASS, 28 passed; figures unchanged
   * - top run 27: ``make LEVEL=hcmp THREADS=8 CORES=7-14 finish`` in the checkout on lane run 11, from the floorplan, then ``signoff run signoff/hcmp.toml -j 7 --record`` (run record "Clock trunk guides: top run 27")
     - 09a1f55
     - SIGNOFF OPEN, 28 passed, open ``macros`` alone: setup +29.9 ps at SS in ``short``, +216.1 ps in ``long``, hold +8.1 ps at FF in ``short`` and ``long``, +6.6 ps in ``shift``, no pin over a slew or capacitance limit (worst 196.7 ps against 200 ps), clock slew 45.7 ps at TT, drop 0.761%, 23,782 cells; the ``clk_tdc_b`` trunk on M6 with M5 and M7 risers; 0 router markers; the ECO added one buffer and routed it with 0 markers on its third try (2,483 s) after two that stopped with DRT-1231
   * - project checks on lane run 11 and top run 27, beside its sign-off run (some on the folder of a ``signoff run --only parasitics`` of the same layout)
     - 09a1f55
     - ``make switch-dcd`` 8 passed, 0 failed (16.23 ps at SS, 37.65 ps derated against 40 ps); clock-check top 18 of 18 (skew 65.8 ps at SS in ``short``, 65.7 ps in ``long``; insertion 497.5 ps); final-targets 35 of 35; flat timing 126 of 126 (setup +12.0 ps at SS, hold +8.1 ps at FF); xcheck 16 of 16; switch-sim 6 of 6 (0.500 ns, 9.246 ns); scan shift top 8 of 8, flat 72 of 72 (2,728 s); ``make switch-sim-timed`` 18 passed, 0 failed (3,710 s; shortest phase 0.483 ns at SS, 0.493 ns at FF; settled within 9.381 ns); ``make handoff HANDOFF_JOBS=3 THREADS=1`` 280 passed, 0 failed (1,811 s); ``make switch-sim-timed-negative`` 8 passed, 0 failed (2,601 s)
   * - CI (``.ci/run``) on a clean clone with an empty HOME, 7 cores
     - 09a1f55
     - 13 passed, 0 failed in 1,303 s
