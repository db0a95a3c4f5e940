Slew at the lanes' inputs: top runs 17 and 18
=============================================

Release 1.0 (lane run 9, top run 16) passed every timing item of the top's sign-off, but flat timing, which reads both levels' final netlists and parasitics in one timer, missed setup by 115.7 ps at SS in ``short`` on 8 endpoints (``u_seq.drain_reg`` and ``u_seq.seed[12]_reg`` into lanes 0 and 1), and the top's sign-off failed ``electrical`` on 2 slew pins. Top runs 17 and 18 rebuild the top from its placement on lane run 9's layout, whose routed database, netlist and GDS stay as they were; only the lane's timing views are written again. Both runs were made by ``make LEVEL=hcmp finish THREADS=8 CORES=0-7`` in the working build folder.

Cause
-----

The flat-timing session, with ``report_check_types -max_slew -max_capacitance`` (now its slew and capacitance item), found 105 pins over their limits at SS in ``short`` on top run 16: 103 inside the lanes, at the first cells behind the lanes' control pins (input buffers and hold buffers, up to 1,012.8 ps at ``u_lane0/input1/A`` against 320 ps), and the 2 top pins that sign-off reported. The sequencer drives each control bit across several lanes from one cell in the south strip, for example ``net9984`` (``drain``): a BUFx5 with 80.2 fF of wire to lanes 0 to 4, 959 ps at lane 0's hold buffer ``hold5967/A``.

The top's design repair, its ECO and its sign-off read each lane as its Liberty view. ``write_timing_model`` gave the view's inputs a capacitance but no ``max_transition``, and found their setup and hold constraints at no input slew, so nothing asked for buffers on these nets, and the view's setup constraints left out the slower first cells that the real slews gave. Top run 15 had the same 103 pins (up to 1,004.4 ps), and its flat timing passed only by chance (+22.7 ps on the control group).

The top's 2 pins (``_23112_/A`` 330.7 ps and ``place9925/A`` 320.6 ps in top run 16) had a second cause. Each hold session of the global route stage routes the whole design again, and the detailed router follows the last session's routes, while design repair in the stage's first session judged only its own route. Timed on its last route, top run 16's global route database had 7 pins over 320 ps (up to 428.4 ps at ``place9925/A``), which the ECO's flavour swaps took down to 2.

Fix
---

* Lane views (``flow/views/write.tcl``): every data input gets a ``max_transition``, and its setup constraints are found with that slew at the input (``set_input_transition -max``); hold constraints keep no input slew, which gives the larger hold requirement. The pixel inputs (``pix_*``) take 60 ps, every other data input 200 ps (see "Top run 17" for why the pixel inputs differ). The views' read-back check (``flow/views/check.tcl``) fails a view whose data inputs lack the limit; on the release views it failed with ``FAIL SS view: 0 of 123 data inputs with a max_transition, first without ctl_drain ctl_pass ctl_sel_b ctl_window scan_en``, in each corner.
* Top's global route stage (``flow/route/slew.tcl``, the top's ``GROUTE_AFTER``): after the hold sessions, one more session routes, repairs slew and capacitance with the top's 30% margin on that route, and leaves its route as the one that detailed routing follows.
* ``make flat-timing``: a slew and capacitance item in every session (``scripts/flat_timing/README.rst``). On the release layouts, ``short`` at SS: ``FAIL short SS slew and capacitance: 105 pins over their limits, worst u_lane0/input1/A by 692.8 over 320.0`` (103 of them inside the lanes); ``shift`` at FF: 85 pins, all inside the lanes.

.. list-table:: Setup constraints of the new views against the release views (no input slew)
   :header-rows: 1

   * - Inputs
     - Limit
     - SS
     - FF
   * - ``pix_*`` (216 arcs)
     - 60 ps
     - +21.6 to +21.7 ps
     - +19.1 ps
   * - other data inputs (146 arcs)
     - 200 ps
     - +42.3 to +70.2 ps
     - +31.8 to +54.5 ps

The hold constraints stayed within 0.1 ps. The views' mean clock latency files did not change (316.6 ps at SS).

Top run 17 (stopped at global route)
------------------------------------

Top run 17 gave every data input 200 ps. Its placement found 834 slew violations, as top run 16's did, and inserted 1,804 buffers in its first repair (1,713 in top run 16); in the placement estimate no lane input was left over its limit but the three ``ctl_lane`` bits, which tie cells hold constant, and the scan nets, which the tree stage buffers. But at the end of its global route stage 390 endpoints missed setup at SS on the last route, 372 of them lane pixel inputs (``u_laneN/pix_bin``, ``pix_valid``), up to -143.5 ps at ``u_lane4/pix_bin[3]``, and 17 the coder's read chain (up to -162.7 ps). The pixel path is a port, a hold cell and the port buffer beside the lane: in top run 17 ``hold15514`` (HB4xp67, 129.4 ps at SS) and ``input227`` (BUFx12f SLVT), where top run 16 had a BUFx4 SLVT hold buffer of 26.1 ps and a BUFx4 LVT port buffer (10 to 16 ps of slew at the lane pin). The 42 to 70 ps of setup that 200 ps costs made placement upsize the port buffers, which made hold at FF worse, and the hold sessions then put slow hold cells on the pixel paths. The run was stopped before detailed routing. The pixel inputs, which the top drives from port buffers beside the lanes' north edge, now take 60 ps.

Top run 18
----------

Top run 18 is commit cf61ddc's flow: the views above (60 ps and 200 ps) and the design repair on the last global route.

.. list-table:: Top run 18 by stage (flow's own estimates, SS unless named)
   :header-rows: 1

   * - Stage
     - Top run 16
     - Top run 18
   * - placement
     - 1,713 and 270 repair buffers; +22.3 ps (``short``), +347.0 ps (``long``)
     - 1,804 and 306 repair buffers; +43.7 ps (``short``), +289.8 ps (``long``)
   * - tree
     - setup +20.1 ps after repair
     - taps 401.2 to 419.4 ps; lanes' flops at 440.0 ps, the top's at 442.0 ps; setup +23.2 ps after repair; 3,282 hold buffers in ``short`` at FF, 171 in ``shift``
   * - global route, first session
     - -166.8 ps before repair, -51.1 ps after
     - -204.1 ps (TNS -30,341.6 ps) before repair, -27.9 ps after
   * - global route, last route
     - 7 pins over 320 ps (measured afterwards on the stage's database)
     - -146.3 ps (TNS -505.0 ps), 20 pins over their limits; design repair: 85 buffers on 44 nets, 3 pins left, -187.6 ps (TNS -2,241.7 ps)
   * - detailed route
     - 0 markers
     - 0 markers, 4,969 s (beside other runs)
   * - ECO
     - routed -168.3 ps, 11 pins over, 2 left; 512 cells to SLVT, +29.4 ps
     - routed -188.1 ps (TNS -4,616.8 ps), 3 pins over, 0 left after 2 flavour swaps; 862 cells to SLVT in 3 rounds, +30.4 ps

At global route the failing endpoints on the last route were 9, all of them the coder's read chain from the far staging memories (``u_coder.word[*]_reg/D``, up to -94.0 ps in a separate timing of that database), the class that the ECO's setup rounds close. The design repair of the last route made this chain worse (-146.3 to -187.6 ps), since it buffered its long nets; the ECO then closed it.

Sign-off and checks of top run 18
---------------------------------

On commit f7f2a45, with the lane's sign-off folder of lane run 9 (its layout unchanged) and the top's in ``build/signoff/hcmp``:

* ``signoff run signoff/hcmp.toml --record -j 6``: ``SIGNOFF OPEN hcmp (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record``. The pending row ``hcmp:electrical`` was removed before the run, since the ECO stage had ended with no pin over its limit; ``electrical`` passed with no pin over in any mode and corner (worst slew 307.0 ps at SS at ``_23082_/A``, 318.5 ps at FF at a copied clock gate's enable, against 320 ps). ``slack``: setup +30.4 ps at SS in ``short`` (``g_stage[0]`` staging memory to ``u_coder.word[57]_reg``), +185.9 ps in ``long``; hold +14.5 ps at SS, +10.8 ps at TT, +1.1 ps at FF in ``short`` (``pix_bin[295]`` to ``u_lane4/pix_bin[39]``). Drop 0.785% (VDD) and 0.746% (VSS) at 549.2 mW; 0 DRC violations outside the stock classes; LVS passed; 14 figures written to ``runs/signoff.csv``. ``macros`` stayed open on the tool's overlap item (8 overlaps, each a staging memory in its lane's notch); ``flow/place/check_overlap.tcl`` on the final database (``OVERLAP_DB=build/hcmp/6_final.odb``, run by hand) found 0 overlaps.
* ``make LEVEL=hcmp clock-check``: 18 passed. Whole block behind the multiplexers, with the 5% derate: 518.1 ps and 70.4 ps at SS in ``short``, 510.2 ps and 59.9 ps in ``long``, 409.7 ps and 58.8 ps at TT, 351.1 ps and 52.4 ps at FF (``short``).
* ``make LEVEL=hcmp final-targets``: 35 of 35; utilization 52.7% of the top's own area, channels 0 um, 2.97 : 1, SLVT 11.6% of the top's own 22,499 cells and 12.2% with its lanes.
* ``make flat-timing``: 125 passed, 1 failed, in 1,124 s beside other runs. No pin over its slew or capacitance limit in any mode or corner (105 and 85 in the sessions of top run 16 above). Setup met everywhere: worst +2.6 ps at SS in ``short``, inside lane 1 (its P3 loop, as in the lane's own sign-off); the control group +81.1 ps (-115.7 ps in top run 16), status +108.1 ps. Hold at FF in ``short`` failed::

     FAIL short FF hold: worst -3.1 ps from pix_bin[295] to u_lane4/u_ports.event_bin[39]_reg/D, 27 endpoints failing

  The ten worst end in lane 4. The same paths meet in ``long`` at FF (+3.2 ps) and at SS and TT. Sign-off reads the worst of them at +1.1 ps. A separate timing of the top's global route database at FF, on its own global route, read the worst at +16.8 ps, with the input's budget counted from a mean clock arrival of 295.3 ps; flat timing of the routed layout counts it from about 281.5 ps. The budget of a pixel input counts from the mean clock arrival of the registers, which after detailed routing came out about 14 ps earlier at FF than the global route's estimate, while the lanes' capture clocks, read from their routed views, did not move; flat timing, which counts the lanes' own flops into that mean, reads it about 4 ps earlier again. In top run 16 these paths had slower cells (a BUFx4 LVT port buffer, see above) and met.
* ``make LEVEL=hcmp scan-sim`` on the final netlists: 8 of 8; ``make LEVEL=flat scan-sim`` with the lanes' chains and the top's together: 72 of 72 (36 chains) in 3,761 s; ``make xcheck`` (four-state, RTL and final netlists): 16 of 16.
* ``make switch-sim`` on the final netlists, without delays: 6 of 6, shortest phase 0.500 ns, settled within 9.246 ns (1,801 s).
* ``make switch-sim-timed`` with SDF from lane run 9 and top run 18 at SS and FF: 18 passed, 0 failed in 5,972 s; shortest phase 0.483 ns at SS (a steady phase of ``clk_tdc_a``, allowed down to 0.481 ns by the stated rise and fall allowance) and 0.490 ns at FF; longest settling 9.391 ns at SS and 9.322 ns at FF.
* ``make handoff HANDOFF_JOBS=3 THREADS=1``: 264 passed, 0 failed in 2,656 s. Its load check of the top read the worst slacks at SS in ``short`` as sign-off did (setup +30.4 ps, hold +14.5 ps); at FF it read setup +201.1 ps and hold +1.2 ps, where sign-off reads +183.0 ps and +1.1 ps. The hand-off does not compare its slacks with sign-off's, and the difference at FF has not been traced.

Clean run
---------

``SIGNOFF_CLEAN=1 make signoff THREADS=8 CORES=8-14`` on a clean clone of commit f7f2a45, beside the runs above, removed both build folders and rebuilt the lane in 3,873 s and the top in 7,568 s. Both came out byte for byte as lane run 9 and top run 18: the lane's routed and final databases and its three views, and the top's global route, routed, ECO and final databases, DEF and netlist; the top's GDS has the same size and differs only in the time stamps of its BGNLIB and BGNSTR records (197 records). Of its steps, ``signoff-hcmp_lane`` (SIGNOFF PASS, 29 checks), ``final-targets`` at both levels, ``scan-sim-hcmp_lane`` and ``clock-check-hcmp_lane`` passed. Its top sign-off run and the checks after it had not ended when the records were committed, and the session's end stops them, so the run has no summary line.
