Status of the layouts
=====================

This record covers lane run 9 and top run 19, the layouts of the README until the flow's mirroring step was replaced. Their successors, lane run 10 and top run 20, are recorded in "Placement repeats". This record gives the runs and commits behind those figures, the reasoning that the README leaves out, and the history of the open items. The runs themselves are recorded in "Abutted lanes and the top's own trunk" (lane run 9) and "Hold at the pixel inputs: top run 19".

The two layouts
---------------

Lane run 9 was built on commit c106fcf. It is signed off, with SIGNOFF PASS and 29 checks both in the ``make signoff`` of release 1.0 and in ``signoff run --release``, and its layout has not changed since.

Top run 19 is the flow of commit 0b9ad4d, which repairs hold on the pixel inputs with 10 ps more margin in the top's tree and global route sessions and adds a hold session at the fast corner to the ECO on the routed database. It was built by ``make LEVEL=hcmp finish THREADS=8`` from the tree stage, on top run 18's placement and on lane run 9, whose layout and views did not change. It was judged on commit 62f9002, whose change after 0b9ad4d touches the hand-off's lane views alone. The sign-off run was ``signoff run signoff/hcmp.toml --record -j 6``, and the project's checks ran on its netlists and parasitics.

Release 1.0 (commit 1cf44ab, lane run 9 and top run 16) is recorded in "Release 1.0 run: lane run 9 again and top run 16", and top runs 17 and 18 in "Slew at the lanes' inputs: top runs 17 and 18".

.. list-table:: Verdicts on lane run 9 and top run 19
   :header-rows: 1

   * - Level
     - Verdict
     - Detail
   * - ``hcmp_lane``
     - SIGNOFF PASS, 29 checks
     - signed off
   * - ``hcmp``
     - SIGNOFF OPEN, 28 checks passed
     - Nothing is open but ``macros``, the tool's fault (``tool:`` row). Every timing item in every mode and corner, ``electrical`` (no pin over its slew or capacitance limit), the clocks, static drop, routing, DRC, LVS, the outline and utilization goals passed, and its record row is written in ``runs/signoff.csv``. The top is not signed off, since only SIGNOFF PASS is, and SIGNOFF OPEN is the best that the tool can give this floorplan.
   * - flat timing
     - 126 of 126 items passed
     - Hold at FF on the pixel inputs is +8.1 ps in ``short`` and +5.2 ps in ``long``, where top run 18 missed by 3.1 ps. Setup is +2.6 ps, inside the lanes. No slew or capacitance violation.

Figures behind the table
------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Run and detail
   * - Clock, slow corner, top
     - The worst setup path in ``short`` (+8.9 ps) is a pixel input into lane 4, and the worst hold at FF (+9.2 ps) a pixel input into lane 6. Every timing item is met, and so is flat timing (below).
   * - Sustained event rate
     - The bench's ``test=workload``. ``runs/signoff.csv`` holds 0.999 for both levels (``bench_events_per_pixel_cycle``), from the record runs of lane run 9 and top run 19.
   * - Coverage
     - ``signoff run --only coverage`` at both levels on commit 832d8d5, whose logic is that of the frozen RTL.
   * - Mutants
     - The three survivors have no effect at the ports and are covered by proofs (``tb/formal``, rows 30 to 32 of the design review), which ``make mutant-proofs`` and CI run.
   * - Utilization
     - ``make final-targets`` on top run 19, 35 of 35.
   * - Insertion delay, skew
     - ``make LEVEL=hcmp clock-check`` on top run 19 passed 18 of 18. For the whole block it gives 515.4 ps and 68.3 ps at SS in ``short``, 508.3 ps and 57.6 ps in ``long``, 402.9 ps and 52.7 ps at TT, 343.1 ps and 46.2 ps at FF. The lane alone gives 353.6 ps and 46.9 ps at SS.
   * - Clock slew
     - Met at both levels, top 56.1 ps at most.
   * - Slew and capacitance
     - Flat, with both levels in one timer, no pin is over in any mode or corner.
   * - DRC, LVS
     - The tool traces metal to the cells' pins, since the kit has no LVS deck.
   * - Scan shift simulation
     - Lane 8 of 8 on lane run 9. Flat 72 of 72 (36 chains) in 2,896 s, on the final netlists of top run 19.
   * - Four-state simulation
     - 16 of 16 on the RTL and on the final netlists of lane run 9 and top run 19.
   * - Flat timing
     - ``make flat-timing``, 9 sessions, 126 passed, 0 failed. Hold at FF +8.1 ps (``short``), +5.2 ps (``long``, ``pix_bin[417]`` into lane 6, which sign-off reads at +9.2 ps), +9.3 ps (``shift``). Setup +2.6 ps at SS (inside a lane), control +73.4 ps. No slew or capacitance violation.

Clock switch
------------

The untimed simulation on the final netlists of top run 19 passed 6 of 6, with the shortest phase 0.500 ns and settling within 9.246 ns. The timed simulation with SDF from lane run 9 and top run 19 (``make switch-sim-timed``) passed 18 of 18 at SS and FF. Its shortest phase was 0.484 ns at SS and 0.492 ns at FF, and every output settled within 9.388 ns.

The shortest phase is a steady phase of ``clk_tdc_a``, not one made by a switch. The timed simulation reads every lane multiplexer's low phase at about 484 to 487 ps at SS in steady state (483 to 485 ps in top run 18), because the falling edges of ``clk_tdc_a`` reach the lanes 15 to 18 ps after the rising ones. The assertion allows 500 ps less each output's measured rise and fall difference, which is down to 0.482 ns here, so a literal 500 ps rule would fail in every cycle. A broken interlock gives pulses of 118 ps. The target is therefore listed as not met, short by 16 ps.

Each assertion fired on its bad netlist (5 of 5), but these negative runs were made on lane run 8 and top run 13 only and have not been repeated on the current layouts. The runs per multiplexer are in "Timed clock-switch simulation on the release layouts".

Clean sign-off
--------------

``SIGNOFF_CLEAN=1 make signoff THREADS=8 SIGNOFF_JOBS=6 CORES=8-14`` of commit 526ea3d, alone on the machine, rebuilt both levels byte for byte as lane run 9 and top run 19 (the GDS but its time stamps) and gave::

   13 of 14 steps passed in 228 min, failed: signoff-hcmp

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-hcmp_lane``
     - SIGNOFF PASS, 29 passed
   * - ``signoff-hcmp``
     - SIGNOFF OPEN, 29 passed, open ``macros`` alone, setup +8.9 ps and hold +9.2 ps as in top run 19
   * - project checks
     - every one passed: final-targets, scan-sim of the lane, the top and flat (72 of 72), clock-check at both levels, xcheck, switch-sim, flat timing (126 of 126)

The one failed step is the top's sign-off, since the summary counts a sign-off step as passed only on SIGNOFF PASS, which the tool's ``macros`` row rules out. The run is recorded in "Clean sign-off of commit 526ea3d".

Open items
----------

``hcmp:macros`` was tried again with signoff 1.6d on top run 19 and in the clean run of commit 526ea3d. The tool compares bounding boxes, so each staging memory in its lane's notch counts as an overlap. ``flow/place/check_overlap.tcl`` on the notched outlines stands in and finds 0 overlaps on top run 19's final database, and the top can therefore give SIGNOFF OPEN at best.

The placement repeats were run from lane run 9's floorplan with the installed OpenROAD. Of the 3 runs at 8 threads that gave the other placement, one was the first start of the clean run, which was stopped for it. ``make`` from the committed files therefore gives lane run 9 in most runs and another lane layout in about one of five, which would have to be judged on its own. The runs are in "Clean sign-off of commit 526ea3d".

On the thin margins, the lane's +2.6 ps on its P3 loop (lane run 9) is also the worst setup of flat timing. Top run 18 had +47.5 ps of setup on its worst pixel input and +1.1 ps of hold. The pixel inputs of top run 19 gave that setup up for their hold.

``duplicates`` (whole tree, commit 62f9002) lists 138 pairs of places, most of them in the frozen RTL and the testbench. Among the rest are the lane's port list, repeated in the scan simulation's lane stub and in a formal harness, 21 lines shared by the lane's and the top's tree scripts (``flow/cts/cts.tcl``, ``flow/cts/top.tcl``), and the session start of ``flow/route/slew.tcl``, which repeats that of ``flow/route/groute.tcl`` in shape.

RTL freeze
----------

The RTL is frozen at commit 3b198ab. Its last change added simulation-only checks to the top, and its logic is that of commit 832d8d5. From there on an RTL change needs a reason from a report, a review row or a failing test.

Building and memory
-------------------

At 8 threads, alone on the machine, ``SIGNOFF_CLEAN=1 make signoff`` takes 2 hours to GDS and then 1.8 hours of sign-off and checks. In the clean run of commit 526ea3d the lane took 2,363 s and the top 4,834 s. ``THREADS=8`` is kept because the tree and routing stages repeat exactly at a fixed thread count, while the lane's placement stage gives lane run 9's placement in most runs but not all (see the open items).

The stages of ``make signoff`` that simulate or check the final netlists wait for the sign-off runs whose files they read. The command needs the machine to itself. In the release run its top sign-off run, with another sign-off run of the top and three simulations beside it, was killed by the out-of-memory killer on 47 GB. In the clean run of commit 0b9ad4d so was its top sign-off run, at 8 jobs with a CI run beside it. Alone, at 6 jobs (``SIGNOFF_JOBS``, now the default), it peaked at 33.7 GB.

The flow's ECO stage on the routed database gives SLVT drivers to the nets over their slew or capacitance limits before its setup and hold swaps ("Hold at the pixel inputs: top run 19").

CI
--

``make ci`` runs the lock comparison and the reference model's self-checks, then three groups side by side:

* ``signoff run --only lock,design,bench,coverage,mutants`` of the top
* that of the lane, followed by the lane's flow through placement with its gate and target checks and ``signoff run --early`` at both levels
* the formal runs that answer the three mutants that no port shows (``make mutant-proofs``, ``tb/formal/mutant_proofs.py``, about ten minutes, mostly on one core)

It ends with a line ``N passed, N failed``. Each run below was made on a clean clone with an empty HOME and no standard input.

.. list-table::
   :header-rows: 1

   * - Commit
     - Machine
     - Result
   * - 2392f2b
     - 8 cores, otherwise idle, before the proofs joined CI
     - 10 passed, 0 failed in 995 s
   * - cf61ddc
     - 6 cores beside one 8-thread flow run
     - 11 passed, 0 failed in 1,339 s
   * - c8cfe93
     - 6 cores beside a sign-off run
     - 11 passed, 0 failed in 1,390 s
   * - 62f9002
     - 6 cores beside two 8-thread flow runs
     - 11 passed, 0 failed in 1,601 s
   * - 2a215dd
     - 8 cores, otherwise idle
     - 11 passed, 0 failed in 878 s

On a busy machine CI misses the 20-minute aim.

Hand-off
--------

``make handoff HANDOFF_JOBS=3 THREADS=1`` on the layouts of lane run 9 and top run 19 built every view of both levels and read each back, the lane's views also with the read-back of the lane's views for the top. It gave 280 passed, 0 failed in 1,594 s, with the same worst slack as sign-off in all 18 modes and corners of both levels. Before the hand-off's lane views had the input slew limits, the hand-off of top run 18 gave 264 of 264 in 2,656 s and timed the top at FF in ``short`` 18.1 ps better than sign-off.

Not run
-------

The assertions' negative runs of the timed clock-switch simulation have not been run on lane run 9 and top run 19. The placement stage at one thread is not in the flow, and the top's placement at one thread has not been run.
