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
