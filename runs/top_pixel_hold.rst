The pixel inputs' hold and the spread coder nets: top run 22
=============================================================

Top run 21 (record "The coder's clock gates") failed sign-off on ``slack`` (setup -9.4 ps at SS on 243 pixel inputs) and ``electrical`` (one coder net, 330.7 ps at FF against 320 ps). This record gives the causes as read from top run 21's databases, two changes that were tried at global route and dropped, the changes that the flow now makes, and top run 22, which they give.

Causes
------

**The pixel inputs' hold cells.** The pixel path is a port, an SLVT BUFx4 hold cell that the tree stage's hold session puts in, and the port buffer (an LVT BUFx4 in the north strip) in front of the lane pin. Each hold session loads the fast corner alone (a clock generated inside the top mixes the corners' latencies when both are loaded), so its repair judges setup at FF, where its hold buffer, HB4xp67, takes less than half of its delay at SS. After the tree stage's hold sessions, the global route stage's setup repair at SS follows and can resize what they put in; after the global route stage's hold sessions nothing does. In top run 21 the global route stage's hold session in ``short`` found 418 endpoints under its 15 ps margin (hold WNS +5.1 ps at FF, read with the pixel inputs' earliest arrival 10 ps sooner, as the functional constraints give it in that stage) and gave 321 pixel inputs an HB4xp67 each, about 108 ps at SS. Their setup at SS then missed by 9.4 ps in sign-off, against about 99 ps of slack without the cell.

**The coder net over the slew limit.** ``net9992`` (driver ``place9992``, an SLVT BUFx8) has 42 sinks spread over 62 um of the south strip. Read in OpenSTA with sign-off's parasitics, the driver's own output has 13 ps of slew at FF and 26 ps at SS, and the far sinks 329 ps and 310 ps: the wire gives about 105 ps of delay and most of the slew. The placement estimate of the same layout gives 156 ps at SS at the worst sink, half the extracted figure, so neither the tree stage's repair (10% margin) nor the global route stage's (30%) saw the net. The fast corner reads more than the slow one because the sinks' input capacitance is about 20% higher at FF (18.3 to 25.2 fF against 15.2 to 21.0 fF in all), and the ECO's slew check loads the slow corner alone. The next worst nets at FF were of the same kind: ``net9901`` (50 sinks over 80 um, 286.1 ps) and ``net9950`` (37 sinks over 67 um, 249.9 ps).

Changes tried and dropped
-------------------------

Both were judged at the end of the global route stage, on the top's later stages from top run 20's placement, and stopped there.

* **Splitting every net at 32 sinks** in the tree stage (``set_max_fanout 32``, against 64 in the lane) split about 60 nets and put their buffers into the south strip. The global route stage's main session ended at -60.9 ps (-43.6 ps in top run 21), and design repair on the last route took the setup at SS from -147.0 ps to -243.5 ps (TNS -37.8 ns) and left 9 pins over the slew limit, up to 465 ps on a 12-sink net of the coder's clock gate enables (``net9958``), which the split had not touched.
* **Stepping the port buffer itself** (LVT BUFx4 to HB1xp67, HB2xp67, HB3xp67 RVT) held the pixel inputs' hold but broke the lane pins' 60 ps input transition limit, which design repair on the last route reads with its 30% margin: it put a buffer behind 164 of them, and the pixel inputs' setup read -57.0 ps at SS on that route.
* Stepping cells before the hold repair in the same session stopped that repair on the estimator's state (``EST-0104 inconsistent parasitics state``), in the tree stage and at global route.

The changes
-----------

* ``flow/cts/hold.tcl``: at global route, in the main mode, the inputs that the level names in ``HOLD_SLOW_INPUTS`` (the top: ``pix_valid*``, ``pix_bin*``) are left out of the hold repair and held after it. For each of their endpoints under the margin, the cell that drives the port buffer, if it drives nothing else, steps one cell down ``HOLD_SLOW_CELLS`` (HB1xp67 to HB4xp67 RVT) per round, until the endpoint keeps the margin or the list ends; where there is no such cell, the list's first is put in front of the port buffer. The port buffer stays, so the lane pin keeps a sharp edge. A level that names no inputs (the lane) runs as before.
* ``flow/cts/top.tcl``: after the split at 64 sinks, a signal net of 32 to 64 sinks whose sinks span 50 um or more (``SPREAD_SPAN``, width plus height) gives its farther half, by distance from the driver, to a new LVT BUFx4 at their centre, which the repairs that follow size. On top run 20's placement this splits four nets: ``net9950`` (37 sinks over 67.1 um), ``net9992`` (42 over 61.8 um), ``net10067`` (36 over 52.1 um) and ``net11976`` (64 over 57.0 um).
* ``flow/cts/start.tcl``: the first lines of the tree stage, which ``flow/cts/cts.tcl`` and ``flow/cts/top.tcl`` repeated, now stand in one place that both source. This changes ``flow/route.mk``, which every later stage of both levels hashes, so both levels' later stages are built again.

Top run 22 at global route
--------------------------

Top run 22 is built by ``make LEVEL=hcmp THREADS=8 finish`` in the checkout (``CORES=7-14``) and at the same time in a scratch folder on other cores (``CORES=0-6``), from the committed files and lane run 10's sorted views. The top's level settings changed, so each build placed the top again: both placements equal top run 20's (``5_place.odb`` ``0844f599``), the sixth and seventh placements of the top with that result. The tree and global route stages gave the same databases in both builds (``6_1_cts.odb`` ``ebbecf99``, ``6_2_groute.odb`` ``721cfd19``).

.. list-table::
   :header-rows: 1

   * - At the global route stage, SS unless named
     - Top run 22
     - Top run 21
   * - Main session after repair, setup
     - -14.9 ps, TNS -14.9 ps
     - -43.6 ps, TNS -43.6 ps
   * - Hold session in ``short`` at FF, before and after
     - hold -10.8 ps before; 86 pixel endpoints under 15 ps after the repair of the rest, 299 steps, 1 left; +8.3 ps after
     - +5.1 ps before, 321 HB4xp67 on pixel inputs, +8.3 ps after
   * - Last route, before and after design repair
     - -93.0 ps (TNS -2.5 ns) and -96.3 ps (TNS -4.1 ns), 29 and 0 pins over the slew limit
     - -131.4 ps (TNS -17.7 ns) and -127.7 ps (TNS -17.3 ns), 10 and 2
   * - Worst pixel input on the last route
     - -39.6 ps (``pix_bin[195]``)
     - -61.5 ps (``pix_bin[155]``)
   * - Buffers on the 640 pixel paths
     - 1,152, 86 of them HB cells from the steps
     - 1,473, 321 of them HB4xp67

The worst paths on the last route are the coder's (``u_coder.word_exponent[2]_reg``, -96.3 ps, and the clock gate enables from ``u_queue.u_write_reset``), which the ECO's SLVT swaps mended in top runs 20 and 21. In top run 21 the pixel inputs gained about 52 ps from this estimate to sign-off.

Top run 22 routed and signed off
--------------------------------

Detailed routing ended with 0 markers. The ECO read setup -115.0 ps at SS on the routed database (TNS -3.8 ns), swapped 1,017 cells of 243 failing endpoints to SLVT in two rounds (setup +16.1 ps), found no pin over the slew or capacitance limit, and slowed 4 cells to RVT for hold at FF (hold +8.5 ps at FF in each mode). Its databases: ``6_3_route.odb`` ``0ff7d982``, ``6_4_eco.odb`` ``9e81faff``, ``6_final.odb`` ``577ac3cb``, ``6_final.def`` ``3f5d8f02``, ``6_final.v`` ``23074d8c``.

``signoff run signoff/hcmp.toml -j 6 --record`` in the checkout, beside the second build's tree and global route stages and detailed routing (3,016 s): **SIGNOFF OPEN, 28 passed, open ``macros`` alone** (the tool's fault, ``tool:`` row), the verdict that the top's plan asks for.

.. list-table::
   :header-rows: 1

   * - Item
     - Top run 22
     - Top run 21
     - Top run 20
   * - ``slack``
     - passed, 72 of 72: setup +16.1 ps at SS in ``short`` (``pix_bin[204]`` into ``u_lane3/pix_bin[12]``), +158.0 ps in ``long``; hold +8.5 ps at FF (``u_coder.word[45]_reg/SI``); pixel inputs' hold at FF at least +19.7 ps
     - failed, setup -9.4 ps on 243 pixel inputs
     - passed, setup +30.7 ps, hold +9.5 ps
   * - ``electrical``
     - passed, 19 of 19: no pin over its limit; worst lane input slew 173.4 ps at SS against 200 ps (``u_lane4/ctl_seed[7]``)
     - failed, 10 pins of ``net9992`` at 330.7 ps at FF
     - failed, 7 pins at 333.2 ps at SS
   * - ``clocks``
     - passed, 21 of 21: clock slew 44.7 ps at TT (``u_coder.next_plane[27]_reg/CLK``), latency 505.4 ps, skew 74.6 ps
     - passed
     - failed, 70.4 ps at TT
   * - ``ir``
     - passed, 0.785% on VDD
     - passed
     - passed, 0.785%
   * - ``drc``, ``lvs``
     - passed: 0 outside the 17 stock classes (119,365 markers in them, on 213 of 1,064 windows), LVS 7 of 7
     - passed
     - passed
   * - ``coverage``, ``mutants``
     - lines 99.6%, branches 99.3%; 29 of 30 and 20 of 20
     - passed
     - the same figures

The top's setup margin fell from +30.7 ps (top run 20) to +16.1 ps. Every endpoint under +20 ps is a pixel input into lane 3: these paths now carry the stepped hold cells at SS, which top run 20 did without, since its hold at global route had stood just above the margin (record "The coder's clock gates"). The hold margin moved from +9.5 ps to +8.5 ps on a scan path inside the coder, which the ECO's hold sessions keep at 8 ps or more.

The project's checks ran after it, side by side, on the same layouts with lane run 10: ``make LEVEL=hcmp final-targets`` 35 of 35 (22,895 cells, SLVT 12.6% of the top's own cells and 12.3% with its lanes, utilization 52.9%), ``make LEVEL=hcmp clock-check`` 18 of 18 (insertion 508.5 ps and skew 56.6 ps at SS in ``short``), ``make flat-timing`` 126 of 126 (setup +14.9 ps at SS in ``short`` on the same pixel input, hold +8.5 ps at FF), ``make xcheck`` 16 of 16, the untimed ``make switch-sim`` 6 of 6 (163,110 phases, shortest 500 ps, 24 switches) and ``make LEVEL=hcmp scan-sim`` 8 of 8. The flat scan shift simulation and the timed switch simulation were not run on top run 22. Excerpts of the sign-off's reports are in ``top_run22_reports.txt``.

The record of the main figures (``runs/signoff.csv``) now holds top run 22's: cell area 3,270.7 um2, wire 273,159 um, power 549.1 mW, setup +16.1 ps, hold +8.5 ps.

The lane's later stages again, and the order of its views
---------------------------------------------------------

The change to ``flow/route.mk`` and ``flow/cts/hold.tcl`` is hashed by the lane's later stages too, so they were built again from lane run 10's placement (``make LEVEL=hcmp_lane THREADS=8 finish lane-final-views`` in a scratch folder, ``CORES=0-6``, beside the top's builds). Every database, the DEF, the netlist and the abstract equal lane run 10's: ``6_1_cts.odb`` ``eaeff1f6``, ``6_2_groute.odb`` ``c35cea29``, ``6_3_route.odb`` and ``6_4_eco.odb`` ``4d6d9cdd``, ``6_final.odb`` ``9c02d279``, ``6_final.def`` ``8ca839a7``, ``6_final.v`` ``fa83f9ea``, ``hcmp_lane.lef`` ``df7fb3e5``. The lane needs no new sign-off run: its layout is lane run 10's.

The timing views did not equal the copies in the checkout's build folder, on which top runs 21 and 22 were built (``hcmp_lane_SS.lib`` ``c4bd92fa`` written now, against ``3849fe23``): the two clock tree path groups of each clock pin stand in the other order, and nothing else differs. ``flow/views/write.tcl`` sorts each pin's groups by their text, which puts ``max_clock_tree_path`` first; the copies in the checkout had the minimum first, so they were not written by the committed writer. A clean build writes ``c4bd92fa``. The second build of top run 22 was therefore started again from placement on the views written now: its placement, tree and global route equal the first build's (``0844f599``, ``ebbecf99``, ``721cfd19``), so the order of the groups does not reach the top's layout up to there. Its detailed routing, ECO and final stage then gave the first build's files as well:

.. list-table::
   :header-rows: 1

   * - File
     - Both builds of top run 22
   * - ``5_place.odb``, ``6_1_cts.odb``, ``6_2_groute.odb``
     - ``0844f599``, ``ebbecf99``, ``721cfd19``
   * - ``6_3_route.odb``, ``6_4_eco.odb``
     - ``0ff7d982``, ``9e81faff``
   * - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - ``577ac3cb``, ``3f5d8f02``, ``23074d8c``
   * - ``6_final.gds``, time stamps left out (``scripts/digest/gds_digest.py``)
     - ``44273fcc5b69d6894ee8cb8a23200772``

This is finding 1's repeat of the top's stages for a layout with the verdict that the plan asks for, and the lane's later stages once more with the current flow (lane GDS ``8e93192324e23d66037de3d990811dfd`` without time stamps, as lane run 10's). The checkout's build folder now holds the second build and the lane's rebuild, whose stamps match the committed files, so ``make`` finds both levels up to date. The top's sign-off run above read the earlier copies of the lane views, which differ from these in the order of two groups per clock pin alone; it was not run again.
