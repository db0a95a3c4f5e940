Hold at the pixel inputs: top run 19
====================================

Top run 18 (``lane_input_slew.rst``) passed every timing item of the top's sign-off, but held the pixel inputs into the lanes by only +1.1 ps at FF in ``short`` (``pix_bin[295]`` into ``u_lane4/pix_bin[39]``), and flat timing, which reads both levels' netlists and parasitics in one timer, missed hold there by 3.1 ps on 27 endpoints, the ten worst into lane 4. Top run 19 rebuilds the top from its clock tree stage on the same placement and on lane run 9, whose layout and views did not change. It was made by ``make LEVEL=hcmp finish THREADS=8`` in the working build folder on commit 0b9ad4d.

Cause
-----

A pixel input's budget counts from the mean clock arrival of the registers (``at_mean_arrival`` of the sign-off tool's constraint library). The top's hold sessions repair it after the tree and at global route, on estimated wires, with the flow's 15 ps hold margin. A separate FF timing of top run 18's global route database read the worst pixel path at +16.8 ps, counted from a mean arrival of 295.3 ps. After detailed routing that mean came out about 14 ps earlier at FF, while the lanes' capture clocks, which the lanes' routed views give, did not move, so sign-off read +1.1 ps; flat timing, which counts the lanes' own flops into the mean, read the same path 4.2 ps worse again. The pixel path at the top is a port and one hold buffer beside the lane (``hold13082``, a BUFx4 SLVT), and lane 4, in the middle of the row, gets its clock latest from the top's trunk (119.0 ps to its port buffer at FF in flat timing, against 99.6 ps for lane 0).

Fix
---

* Top constraints (``constraints/hcmp/function.sdc``): in the flow's tree and global route sessions (``STAGE`` ``cts`` or ``groute``) the pixel inputs' minimum input delay is -10 ps, so that their hold repair leaves 10 ps more than elsewhere. Every other reader, sign-off, the ECO's hold sessions, flat timing and the hand-off, reads the budget itself, 0 ps.
* ECO stage (``flow/route/eco.tcl``, both levels): after the slew and setup swaps, the routed database is timed at the fast corner in each mode, one session a mode, and every cell of the worst path to an endpoint under 8 ps of hold takes the RVT flavour of its master (same outline and pins, no wire changes) where its outputs keep 40 ps of setup slack in the main session; swaps that leave an output under 20 ps go back. At most two rounds, then one more timing. On top run 18's routed database (a trial in a scratch folder, before the constraint change) the swaps alone raised the worst hold at FF from +1.1 to +5.1 ps (116 cells, setup +30.4 to +25.0 ps at SS); the pixel paths have only the one hold buffer at the top, so swaps could not give them the margin that flat timing needs, which is why the constraints changed as well. On lane run 9 the hold sessions found no endpoint under 8 ps (worst +12.0 ps in every mode), so the lane's ECO database came out byte for byte as before and its final stage did not run again.

Top run 19 by stage
-------------------

.. list-table:: Flow's own estimates, SS unless named (hold sessions at FF)
   :header-rows: 1

   * - Stage
     - Top run 18
     - Top run 19
   * - tree, hold in ``short`` at FF
     - 3,282 hold buffers, +13.3 ps after repair
     - 3,501 hold buffers, +13.3 ps after repair (the pixel inputs counted 10 ps sooner)
   * - global route, first session
     - -204.1 ps before repair, -27.9 ps after
     - -172.7 ps (TNS -46,150.1 ps) before repair, -12.6 ps after
   * - global route, hold sessions at FF
     - ``shift`` +14.9 ps, ``short`` +13.7 ps after repair
     - ``shift`` +6.2 ps (2 buffers), ``short`` -1.4 ps in the flow's reading (1 cell resized); both stopped with RSZ-0064 on the drain links of lane 3 into ``g_stage[3].u_write.link_data``
   * - global route, last route
     - -146.3 ps, design repair to -187.6 ps
     - -87.7 ps (TNS -2,749.3 ps), 5 pins over their limits; design repair: 52 buffers on 33 nets, 3 pins left, -127.1 ps
   * - detailed route
     - 0 markers, 4,969 s
     - 0 markers, 0 antenna violations, 5,631 s (beside other runs)
   * - ECO, slew and setup
     - routed -188.1 ps; 862 cells to SLVT, +30.4 ps
     - routed -126.4 ps (TNS -2,039.5 ps), 1 pin over, 0 left after 1 swap; 659 cells to SLVT in 2 rounds, +8.9 ps
   * - ECO, hold at FF
     - (not in that flow)
     - 10 endpoints under 8 ps in each mode (worst +5.1 ps); 12 cells to RVT in 1 round, setup +8.9 ps; then worst +9.3 ps (``short``), +9.2 ps (``long``), +9.3 ps (``shift``), none under 8 ps; ECO stage 277 s

The setup that the pixel inputs gave for their hold is the cost of the fix: the worst setup path of the top is now a pixel input into lane 4 (``pix_bin[259]``, +4.2 ps in the final stage's two-corner report), where top run 18 had +47.5 ps on its worst pixel input.

Sign-off and checks of top run 19
---------------------------------

On commit 62f9002 (whose change after 0b9ad4d touches only the hand-off's lane views and ``flow/views/write.tcl``, whose views came out byte for byte the same), with lane run 9's sign-off folder and the top's in ``build/signoff/hcmp``:

* ``signoff run signoff/hcmp.toml --record -j 6 --out build/signoff/hcmp`` (3,357 s beside the runs below): ``SIGNOFF OPEN hcmp (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record``. ``slack`` (72 of 72): setup +8.9 ps at SS in ``short`` (``pix_bin[259]`` into ``u_lane4``), +174.0 ps in ``long``; hold +9.2 ps at FF (``long``, ``pix_bin[417]`` into ``u_lane6``), +9.3 ps at FF in ``short`` and ``shift``, +15.6 ps at TT, +21.5 ps at SS. ``electrical`` (19 of 19): no pin over in any mode or corner, worst slew 306.6 ps at SS (``_19238_/B``) and 289.2 ps at FF, against 320 ps. Drop 0.785% (VDD) and 0.746% (VSS) at 549.2 mW; 0 DRC violations outside the stock classes (3,350 s); LVS passed; 14 figures written to ``runs/signoff.csv``. ``macros`` stayed open on the tool's overlap item (8 overlaps, each a staging memory in its lane's notch).
* ``make flat-timing`` (both levels' final netlists and parasitics in one timer, 9 sessions, 997 s): **126 passed, 0 failed**. Hold at FF: +8.1 ps in ``short`` (``pix_bin[181]`` into ``u_lane2``), +5.2 ps in ``long`` (``pix_bin[417]`` into ``u_lane6``, which sign-off reads at +9.2 ps), +9.3 ps in ``shift``; at TT +15.6 ps, at SS +21.5 ps. Setup at SS: +2.6 ps in ``short`` (inside each lane, its P3 loop, as before), +188.3 ps in ``long``; control +73.4 ps, status +113.7 ps, every drain link met; no slew or capacitance violation.
* ``make LEVEL=hcmp final-targets``: 35 of 35 (52.8% of the top's own area, 2.97 : 1, 22,642 cells, SLVT 11.5% of the top's own cells and 12.2% with its lanes).
* ``make LEVEL=hcmp clock-check`` (660 s): 18 of 18. Whole block with the 5% derate: 515.4 ps and 68.3 ps at SS in ``short``, 508.3 ps and 57.6 ps in ``long``, 402.9 ps and 52.7 ps at TT, 343.1 ps and 46.2 ps at FF (top run 18: 518.1 ps and 70.4 ps at SS). Sign-off's clock slew at TT: 56.1 ps at most.
* ``make LEVEL=hcmp scan-sim`` (122 s) and ``make LEVEL=flat scan-sim`` (2,896 s) on the final netlists: 8 of 8 and 72 of 72 (36 chains); ``make xcheck``: 16 of 16.
* ``flow/place/check_overlap.tcl`` on ``build/hcmp/6_final.odb`` (by hand, as for the pending row): 8 lanes, 8 other macros, 0 overlaps.
* ``make handoff HANDOFF_JOBS=3 THREADS=1`` on commit 62f9002 (1,594 s): 280 passed, 0 failed, the 16 new items of the lane views' read-back among them. The load sessions give the same worst setup and hold slack as sign-off in all 18 modes and corners of both levels (for example +163.0 ps of setup at FF in ``short`` at the top, where the hand-off of top run 18 read +201.1 ps against sign-off's +183.0 ps).
* ``make switch-sim`` on the final netlists: 6 of 6 (shortest phase 0.500 ns, settled within 9.246 ns). ``make switch-sim-timed`` (4,081 s): 18 of 18 at SS and FF; shortest phase 0.484 ns at SS (allowed down to 0.482 ns at lanes 2 to 6, see the README), 0.492 ns at FF; settled within 9.388 ns at SS and 9.320 ns at FF.

Clean run
---------

``SIGNOFF_CLEAN=1 make signoff THREADS=8 CORES=8-14`` on a fresh clone of commit 0b9ad4d, beside the runs above, removed both build folders, rebuilt both levels and ran to its end: ``== signoff: 13 of 14 steps passed in 269 min, failed: signoff-hcmp``.

* Builds: the lane in 4,231 s, byte for byte lane run 9 (final database, three views), with the new ECO stage's hold sessions finding nothing under 8 ps; the top in 7,355 s, byte for byte top run 19 (tree, global route, routed, ECO and final databases, DEF and netlist; the GDS has the same size and differs in 1,188 bytes, the time stamps of its library and structure records).
* Passed: ``final-targets`` at both levels, ``signoff-hcmp_lane`` (SIGNOFF PASS, 29 checks, 929 s), ``scan-sim-hcmp_lane``, ``clock-check-hcmp_lane``, ``scan-sim-hcmp``, ``xcheck`` (643 s), ``switch-sim`` (1,151 s), ``scan-sim-flat`` (2,390 s), ``clock-check-hcmp`` (501 s), ``flat-timing`` (126 passed, 0 failed, 530 s).
* Failed: ``signoff-hcmp``. The out-of-memory killer stopped the sign-off tool (``Killed``, 11.9 GB resident in that process) after 543 s, while a CI run of commit ff947bd ran beside it. By then 17 checks had reported, as in top run 19's own sign-off (``slack`` 72 of 72, ``electrical`` 19 of 19, ``macros`` open on the tool's overlap item); ``drc``, ``lvs``, ``ir``, ``rtl``, ``clocks`` and the other late checks had not. With a verdict the step would still count as failed, since the summary asks for SIGNOFF PASS and the top gives SIGNOFF OPEN at best.
