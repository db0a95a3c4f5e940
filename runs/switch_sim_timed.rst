Timed clock-switch simulation on the release layouts
====================================================

Fixed allowance, lane run 9 and top run 19
------------------------------------------

The pulse width assertion no longer learns its allowance from the output that it judges. Every output is held to 500 ps less the 40 ps duty-cycle distortion budget of the interface document (section Clock switch), so to 460 ps, and each run prints the literal shortest phase against 500 ps. ``make switch-dcd`` gives the distortion stage by stage. On the final layouts of lane run 9 and top run 19 (lane netlist ``9370bbb0``, top netlist ``6760f4cb``, bench of commit 3bb0002) the largest is 17.5 ps at SS, lane 6 from ``clk_tdc_b``, of which 10.0 to 11.5 ps arises in the top's four buffers before each lane's port:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make switch-dcd``, SS and FF
     - 8 passed, 0 failed (117 s); with the budget set to 30 ps, 3 passed, 1 failed
   * - ``make switch-sim``, no delays
     - 6 passed, 0 failed (1,432 s), shortest phase 0.500 ns
   * - ``make switch-sim-timed``, SS and FF
     - 18 passed, 0 failed (4,733 s)
   * - ``make switch-sim-timed-negative``, cases ``interlock`` and ``mixed``
     - 3 passed, 0 failed (3,313 s): the broken interlock's shortest phase 0.130 ns, 24 phases under 460 ps; the mixed select gave 205 wrong edges, 78 wrong levels and fired ``one_source``
   * - the same, case ``late``
     - 2 passed, 0 failed (3,216 s): 9 late settlings and 27 level errors; the reset glitch of 0.136 ns before reset release judged by nothing, as intended
   * - the same, new case ``narrow`` (lane 3's monitor judges its output with every falling edge 100 ps late)
     - 3 passed, 0 failed (3,307 s): 1,251 phases under 460 ps at lane 3 alone, shortest 0.385 ns. The learned allowance would have passed it: from the latencies printed (A 0.206/0.321 ns, B 0.207/0.325 ns) it would have allowed 0.382 ns. This was computed, not run. A first run of the case failed on a fault in its expected-output pattern, not in the bench, and was run again.

Literal shortest phase of each output (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - top
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
     - lane 6
     - lane 7
   * - SS
     - 0.492
     - 0.486
     - 0.487
     - 0.485
     - 0.485
     - 0.484
     - 0.484
     - 0.485
     - 0.485
   * - FF
     - 0.498
     - 0.494
     - 0.494
     - 0.492
     - 0.492
     - 0.494
     - 0.494
     - 0.494
     - 0.494

The shortest phase is 0.484 ns at SS, 16 ps short of 500 ps, and 0.492 ns at FF. Each is a steady phase of a source, shortened by the trees' distortion, and no phase made by a switch is shorter. The literal rule of no pulse under 500 ps is therefore not met. The largest distortion plus its derate is 39.1 ps against the 40 ps budget, so a layout whose trees add 1 ps of distortion would fail ``make switch-dcd``. These runs judged lane run 9 and top run 19, not lane run 10 and top run 20, whose trees were rebuilt with the same structure; the distortion was not reduced at its cause in that rebuild.

Lane run 9 and top run 16 (release 1.0)
---------------------------------------

``make switch-sim-timed SIGNOFF_DIR_hcmp_lane=build/signoff/hcmp_lane SIGNOFF_DIR_hcmp=build/signoff/hcmp`` ran with the bench and scripts of commit 1cf44ab on the final netlists and parasitics that ``make signoff`` of the release run gave (lane netlist ``9370bbb0``, top netlist ``929450b7``), one run at SS and one at FF, side by side with one thread each, beside other runs of the release. Each run made twelve switches each way with near-edge requests and random phases, stopped ``clk_tdc_b`` and then ``clk_tdc_a`` for 105 ns ahead of a switch to it, and passed every item::

   == switch-sim-timed: annotation of .../SS.*.sdf passed: 229632 cells with 503288 arcs sent and none refused, 320669 of 320669 interconnects annotated
   == switch-sim-timed SS: pulse width              passed  163165 phases, 0 short, shortest 0.482 ns
   == switch-sim-timed SS: settling                 passed  319522 samples, 0 wrong (0 late, 0 edges, 0 levels), longest 9.388 ns
   == switch-sim-timed SS: one source at line start passed  24 lines, 0 mixed
   == switch-sim-timed FF: pulse width              passed  163087 phases, 0 short, shortest 0.489 ns
   == switch-sim-timed FF: settling                 passed  319366 samples, 0 wrong (0 late, 0 edges, 0 levels), longest 9.324 ns
   == switch-sim-timed FF: stopped source           passed  2 switches after a stop of the new source, 0 with it still stopped
   == switch-sim-timed: done in 5531 s, logs in build/hcmp/checks/switch_timed
   18 passed, 0 failed

.. list-table:: Per multiplexer, lane run 9 and top run 16
   :header-rows: 1

   * - Multiplexer
     - SS shortest phase (ns)
     - SS phase allowed (ns)
     - SS longest settling (ns)
     - FF shortest phase (ns)
     - FF phase allowed (ns)
     - FF longest settling (ns)
   * - top
     - 0.489
     - 0.489
     - 9.190
     - 0.497
     - 0.495
     - 9.241
   * - ``u_lane0``
     - 0.485
     - 0.485
     - 9.371
     - 0.493
     - 0.493
     - 9.309
   * - ``u_lane1``
     - 0.485
     - 0.485
     - 9.371
     - 0.493
     - 0.493
     - 9.309
   * - ``u_lane2``
     - 0.482
     - 0.482
     - 9.388
     - 0.490
     - 0.490
     - 9.324
   * - ``u_lane3``
     - 0.483
     - 0.483
     - 9.385
     - 0.489
     - 0.489
     - 9.321
   * - ``u_lane4``
     - 0.483
     - 0.483
     - 9.379
     - 0.490
     - 0.490
     - 9.316
   * - ``u_lane5``
     - 0.483
     - 0.483
     - 9.379
     - 0.490
     - 0.490
     - 8.349
   * - ``u_lane6``
     - 0.484
     - 0.484
     - 9.381
     - 0.490
     - 0.490
     - 9.319
   * - ``u_lane7``
     - 0.484
     - 0.484
     - 9.380
     - 0.491
     - 0.491
     - 9.318

As on the earlier layouts, every shortest phase is a steady phase of a source, not one made by a switch: the phase allowed is 500 ps less the larger difference between that source's rising and falling latency to the output, which the bench learns from the output itself (at SS, ``clk_tdc_a`` reaches the lane multiplexers' outputs 200 to 215 ps after its rising pin edge and 215 to 232 ps after its falling one). The longest settling, 9.388 ns at SS, lies 3.4 ns inside the 12.8 ns of eight ``clk_tdc_b`` cycles. The assertions' negative runs (below) were made on lane run 8 and top run 13 and not repeated on these layouts.

Lane run 8 and top run 13
-------------------------

The clock-switch bench ran on the final netlists of lane run 8 and top run 13 with the delays of their layouts, one run at SS and one at FF (``make switch-sim-timed`` with the bench and scripts of ab6eb61, on copies of ``build/signoff/hcmp_lane`` and ``build/signoff/hcmp`` with lane netlist ``b4c4c50b`` and top netlist ``e9f2df83``). The SDF of each corner came from one OpenSTA session that read both levels and their parasitics. Each run made twelve switches each way, requested near all four source edges and at random phases, and stopped the idle source for 105 ns during the line before the fifth switch of each direction. Both runs passed every item::

   == switch-sim-timed: annotation of .../SS.*.sdf passed: 229432 cells with 503088 arcs sent and none refused, 322270 of 322270 interconnects annotated
   == switch-sim-timed SS: pulse width              passed  163193 phases, 0 short, shortest 0.467 ns
   == switch-sim-timed SS: settling                 passed  319573 samples, 0 wrong (0 late, 0 edges, 0 levels), longest 9.297 ns
   == switch-sim-timed SS: one source at line start passed  24 lines, 0 mixed
   == switch-sim-timed: done in 6539 s, logs in .../switch_timed
   18 passed, 0 failed

The whole command took 109 minutes at one thread per corner. About 70 minutes of it is Icarus annotating the SDF, which looks every name up by a linear search of a scope of some 26,000 cells. The simulation of 11 us took about 35 minutes.

Results
~~~~~~~

Settling runs from the sequencer's select change to the first rising edge of the new source at the multiplexer's output. The phase allowed is 500 ps less the larger difference between a source's rising and falling latency to that output.

.. list-table::
   :header-rows: 1

   * - Multiplexer
     - SS shortest phase (ns)
     - SS phase allowed (ns)
     - SS longest settling (ns)
     - FF shortest phase (ns)
     - FF phase allowed (ns)
     - FF longest settling (ns)
   * - top
     - 0.490
     - 0.488
     - 8.745
     - 0.496
     - 0.494
     - 9.085
   * - ``u_lane0``
     - 0.468
     - 0.468
     - 9.291
     - 0.482
     - 0.482
     - 9.354
   * - ``u_lane1``
     - 0.468
     - 0.468
     - 9.291
     - 0.483
     - 0.483
     - 9.354
   * - ``u_lane2``
     - 0.468
     - 0.468
     - 9.292
     - 0.481
     - 0.481
     - 9.356
   * - ``u_lane3``
     - 0.467
     - 0.467
     - 9.294
     - 0.481
     - 0.481
     - 9.357
   * - ``u_lane4``
     - 0.472
     - 0.471
     - 9.296
     - 0.487
     - 0.485
     - 9.361
   * - ``u_lane5``
     - 0.472
     - 0.471
     - 9.296
     - 0.486
     - 0.485
     - 9.361
   * - ``u_lane6``
     - 0.472
     - 0.472
     - 9.297
     - 0.486
     - 0.485
     - 9.358
   * - ``u_lane7``
     - 0.472
     - 0.472
     - 9.297
     - 0.485
     - 0.485
     - 9.358

Every shortest phase is a steady ``clk_tdc_a`` phase, not one made by a switch. In the lanes ``clk_tdc_a`` reaches the output 270 to 301 ps after its rising pin edge and 298 to 334 ps after its falling one at SS, so its low phases arrive 28 to 33 ps short. The bench therefore judges each output against 500 ps less that difference, which it learns from the output itself. A pulse made by a switch would be shorter by far: with the interlock broken, the shortest phase was 118 ps (see below). The longest settling is 9.36 ns, 3.4 ns inside the 12.8 ns of eight ``clk_tdc_b`` cycles.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Shortest phase (ns)
     - Longest settling (ns)
     - Result
   * - ``make switch-sim``, the same netlists without delays
     - 0.500
     - 9.246
     - 6 passed, 0 failed, 1,355 s
   * - timed, SS
     - 0.467
     - 9.297
     - 7 passed, 0 failed
   * - timed, FF
     - 0.481
     - 9.361
     - 7 passed, 0 failed

Near-edge requests
~~~~~~~~~~~~~~~~~~

The run before it on the same layouts, with an earlier version of the bench, failed one item at each corner::

   == switch-sim-timed SS: requests near edges      FAILED  A rise 1, A fall 0, B rise 1, B fall 0

The bench ties the idle source's edges to the running source's rising edges at the pins, so that the select lands 20 ps from an edge of the new source. With delays the select leaves the sequencer a clock-tree delay and a clock-to-output delay after the pin edge that launches it, so the requests missed the edges even after the eight extra switches. The bench now measures that delay at each select change and places the locked edges from it, and both corners covered all four edges within the twelve switches each way.

Negative cases
~~~~~~~~~~~~~~

``make switch-sim-timed-negative`` ran the three bad inputs of ``scripts/switch_sim/README.rst`` at SS, two switches each way, and every assertion fired where it was meant to (5 passed, 0 failed, 51 minutes)::

   == switch-sim-timed negative: PASS interlock: pulse_width fired
   == switch-sim-timed negative: PASS late: settled_in_time and settled_level fired
   == switch-sim-timed negative: PASS late: the glitch in reset reached every output and fired nothing
   == switch-sim-timed negative: PASS mixed: settled_edge fired
   == switch-sim-timed negative: PASS mixed: one_source fired

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - What fired
   * - ``interlock``
     - ``on_b_at_a`` stuck at 0 in every lane's netlist copy
     - ``pulse_width``, 24 short phases in the B-to-A switch at 784.9 ns, shortest 0.118 ns (lane 4); the top's own switch stayed clean
   * - ``late``
     - ``clk_tdc_b`` held low until 20 ns after the second A-to-B select
     - ``settled_in_time`` once per multiplexer, ``settled_level`` 27 times, new source after 25.1 ns
   * - ``late``
     - a 150 ps pulse on ``clk_tdc_a`` at 30.2 ns, with the resets low
     - nothing, with 1,378 phases seen before reset release and the glitch at 0.118 ns at lane 0's output
   * - ``mixed``
     - lane 7 held on ``clk_tdc_a`` by its gate enables, reporting ``clk_tdc_b``
     - ``settled_edge`` 205 times, ``settled_level`` 77 times, ``one_source`` at the first line

In the ``mixed`` case ``settled_in_time`` did not fire for lane 7. Its monitor learned a ``clk_tdc_b`` latency from the first output edge after 12.8 ns, which came from ``clk_tdc_a``, and then took an old-source edge for the new one. ``settled_edge`` and ``one_source`` fired on the same fault, so the fault did not pass, but a monitor that learns its latencies from the output it judges can be misled on the first switch to a source.

Not checked
~~~~~~~~~~~

* Icarus runs no timing checks, so a synchronizer flop that samples the select or the other source's enable near its clock edge takes one value or the other at once. Metastability and its resolution time are not modelled.
* Icarus keeps one delay per pin pair and edge. Conditional arcs were merged to their worst case at SS and their best at FF, and each run took one value of each SDF triple.
* Both sign-off runs wrote one extraction for all corners (``SS.spef`` and ``FF.spef`` are the same file), so SS and FF differ by their Liberty alone. TT was not run.
* Requests near an edge are placed at the sequencer's select output against the source pins, not at each multiplexer's synchronizers, where the select and the clocks arrive by paths of their own.
* The stopped source was restarted 241 to 449 ns before the select changed, and only the source that was not selected was stopped.
