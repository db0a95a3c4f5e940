Release 1.0 run: lane run 9 again and top run 16
=================================================

The release run built both levels from nothing and judged them. It had two parts, both on this machine at 8 threads:

1. ``SIGNOFF_CLEAN=1 make signoff THREADS=8 CORES=0-7`` on a clean clone of commit ee0cdc9 (flow of top run 15 with one change: the hold sessions of the other modes repair the bus inputs too). It removed both build folders and built the lane in 3,043 s and the top in 5,855 s. Its sign-off and check steps then failed at once: ``make signoff`` started the simulations and the project's timing checks beside the sign-off runs, whose folders hold the final netlists and parasitics that those steps read, and in a clean run those folders did not exist yet (``scan-sim: build/signoff/hcmp/layout/final.v is missing``). The run was stopped while the lane's sign-off run was four minutes in.
2. ``make signoff THREADS=8 CORES=0-7`` on commit 1cf44ab, which makes each of those steps wait for the sign-off runs whose files it reads. Flow, constraints and settings equal ee0cdc9's, so every stage's stamp matched and nothing was rebuilt (both build steps passed in 1 and 2 s); it ran the sign-off runs and the project's checks on the layouts of part 1.

Lane run 9 again
----------------

The lane came out byte for byte as lane run 9: its tree and global route databases, its routed and final databases, final DEF and netlist, its abstract, its Liberty views at SS, TT and FF, and its latency file equal those that lane run 9 left in the working build folder. Its figures are therefore lane run 9's (``runs/abutted_lanes.rst``).

* ``make signoff``'s lane step: SIGNOFF PASS, 29 checks, in 1,252 s; setup +2.6 ps at SS in ``short``, hold +12.0 ps, static drop 1.36% (``VDD``) and 1.22% (``VSS``) at 62.6 mW, 0 router markers, DRC clean outside the stock classes, LVS passed.
* ``signoff run signoff/hcmp_lane.toml --release -j 6`` on the same layout, in a folder of its own, run once: ``SIGNOFF PASS hcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (1,498 s).
* ``final-targets`` 20 of 20, ``clock-check`` 18 of 18 (353.6 ps and 46.9 ps at SS), ``scan-sim`` 8 of 8 (four chains of 996).

Top run 16
----------

Top run 16 is top run 15's flow with the bus inputs repaired in the hold sessions of ``shift`` (``flow/cts/hold.tcl``). On top run 15's tree database that session found the bus inputs at -9.6 ps of hold at FF and put in 27 buffers; in top run 16 the tree stage's ``shift`` session found 112 endpoints and put in 184 hold buffers (88 and 159 in top run 15), and the one at global route 101 (2 in top run 15).

.. list-table:: Top run 16 by stage (flow's own estimates, SS unless named)
   :header-rows: 1

   * - Stage
     - Figure
   * - tree
     - taps within 407.1 to 417.6 ps after 8 delay buffers; lanes' flops at 440.3 ps and the top's at 441.8 ps; ``clk_rd`` and ``hclk`` flops at 438.5 and 440.4 ps; setup +20.1 ps after repair; 3,188 hold buffers in ``short`` at FF
   * - global route
     - no overflow; setup -166.8 ps before repair, -51.1 ps after (top run 15: -88.6 ps)
   * - detailed route
     - 4,490 s, 0 markers, 0 antenna violations
   * - ECO
     - extracted setup -168.3 ps on 57 endpoints; two rounds of SLVT swaps, 512 cells, to +29.4 ps; 11 slew and capacitance violations, 9 drivers swapped to SLVT, 2 left whose drivers have no faster flavour (``place10635``, a BUFx3, and ``_24880_``, an INVx4)
   * - final-targets
     - 35 of 35: 52.5% of the top's own area (3,220 um2 of cells, 5,618 um2 of memories over 16,833 um2), 0 um channels, 556.416 x 187.380 um (2.97 : 1), SLVT 9.9% of the top's own cells and 12.1% with its lanes

Sign-off of top run 16
~~~~~~~~~~~~~~~~~~~~~~

``make signoff``'s top step was killed by the kernel's out-of-memory killer 11 minutes in. Beside it ran the full run with ``--record`` below, the timed clock-switch simulation, the flat scan simulation and the four-state simulation, and two sign-off runs each had a Yosys process of about 11 GB at once. Its step therefore counts as failed, and the full run with ``--record`` on the same layout, in a folder of its own, stands for it:

``signoff run signoff/hcmp.toml --record -j 4``, 4,491 s: ``SIGNOFF FAIL hcmp (not signed off): 26 passed; failed: slack, electrical, record; open: macros``.

* ``slack``: every item of every mode and corner passed; the check failed only because the pending row ``hcmp:slack`` had nothing left to excuse. The row is removed. Setup +29.4 ps at SS in ``short`` (+207.9 ps in ``long``), hold +2.9 ps at FF in ``short`` (+12.9 ps at SS, +10.3 ps at TT), input hold in ``shift`` met at every corner.
* ``record``: the run wrote the top's 14 figures into ``runs/signoff.csv`` (its first row for the top), and failed only because the pending row ``hcmp:record`` had nothing left to excuse. The row is removed.
* ``electrical``: 2 pins over the slew limit at SS, in every mode: ``_23112_/A`` 330.7 ps and ``place9925/A`` 320.6 ps against 320 ps. Each lies at the far end of a net of about 120 um: ``net10635`` from ``place10635`` (BUFx3, SLVT after the ECO) at x = 302.8 um to ``_23112_`` at x = 174.5 um, and ``line_seed[24]`` from ``_24880_`` (INVx4, SLVT) at x = 357.3 um to ``place9925`` at x = 236.6 um. The ECO stage gives a driver over its limit its SLVT flavour, which keeps its outline and so every wire; both drivers already had it, and a repeater on each net needs an incremental detailed route, which the flow does not have yet. Top run 15 had no slew miss; top run 16's 125 more hold buffers in ``shift`` (25 after the tree, 99 at global route) changed the placement before detailed routing, and these two nets came out slower. Listed in ``signoff/pending`` as ``hcmp:electrical``.
* ``macros``: the tool's bounding-box overlap (8 overlaps, one at each lane's notch), open under its ``tool:`` row, tried again with signoff 1.6d; ``flow/place/check_overlap.tcl`` stands in.
* Passed among others: ``drc`` (0 outside the 17 stock classes, on 213 of 1,064 windows), ``lvs``, ``routing`` (0 router markers), ``ir`` (0.785% on ``VDD`` at ``u_lane7``, 0.746% on ``VSS``, at 549.2 mW), ``clocks`` (latency 468.0 ps, skew 82.9 ps, clock slew 57.5 ps), ``levels`` (on the lane's SIGNOFF PASS), ``goals`` (104,261 um2 against 104,600 um2), ``mutants`` (29 of 30 and 20 of 20), ``coverage``, ``bench``, ``gatesim``.

With the committed pending list (``hcmp:electrical`` and the ``tool:`` row ``hcmp:macros``) the same layout would leave only pending items; no full run has been made against that list.

Release bars at the top
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hcmp.toml --release -j 4`` on the same layout, in a folder of its own, run once, beside the run with ``--record`` for most of its 4,588 s: ``SIGNOFF FAIL hcmp (not signed off): 26 passed; failed: macros, slack, electrical, record``. Under the release bars the open ``macros`` item fails (the tool's bounding-box overlap); ``slack`` and ``record`` failed only on the stale pending rows, and ``record`` compared 16 of its 17 items with the row that the run with ``--record`` had just written and found them within 2%; ``electrical`` on the same 2 slew pins. With the overlap fault of the tool, the top cannot pass the release bars on any layout of this floorplan.

Project checks on the release layouts
-------------------------------------

All from ``make signoff`` on commit 1cf44ab, on the final netlists and parasitics of lane run 9 and top run 16:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``final-targets`` lane, top
     - 20 of 20; 35 of 35
   * - ``clock-check`` lane
     - 18 passed: 353.6 ps and 46.9 ps at SS from the lane's pin
   * - ``clock-check`` top, whole block
     - 18 passed: 512.5 ps and 61.6 ps at SS in ``short``, 506.8 ps and 65.5 ps in ``long``, 404.2 ps and 59.0 ps at TT, 345.8 ps and 56.5 ps at FF (``short``)
   * - ``scan-sim`` lane, top, flat
     - 8 of 8; 8 of 8; 72 of 72 (36 chains, 3,330 s)
   * - ``xcheck``
     - 16 of 16 (RTL and the final netlists)
   * - ``switch-sim`` (no delays, final netlists)
     - 6 of 6; shortest phase 0.500 ns, settled within 9.246 ns
   * - ``flat-timing``
     - 115 passed, 2 failed: setup at SS in ``short`` -115.7 ps on 8 endpoints (control group of 336 pins), every other item met
   * - ``signoff-hcmp`` step
     - failed: killed by the out-of-memory killer (see above)

Timed clock-switch simulation
-----------------------------

``make switch-sim-timed`` on the release run's final netlists and parasitics (``build/signoff/hcmp_lane`` and ``build/signoff/hcmp`` of ``make signoff``, copied by the script at its start), SS and FF side by side: 18 passed, 0 failed in 5,531 s; shortest phase 0.482 ns at SS (allowed 0.482 ns, a steady phase of ``clk_tdc_a``) and 0.489 ns at FF, longest settling 9.388 ns at SS and 9.324 ns at FF. The table per multiplexer is in ``switch_sim_timed.rst``.

Flat timing and slew
--------------------

``make flat-timing`` failed 2 of its 117 items, both at SS in ``short``::

   FAIL short SS setup: worst -115.7 ps from u_seq.drain_reg/QN to u_lane0/u_ctrl.drain_start_reg/D, 8 endpoints failing
   FAIL short SS control (336 pins): setup -115.7 ps, hold 116.7 ps

The path, read again in a session of the same inputs with slews shown::

   u_seq.drain_reg/QN (SDFHx2_R)            561.5
   _24791_/Y (INVx4_R)                      592.0
   place9984/Y (BUFx5_L)       83.5 fF      646.9    net9984: 80.2 fF of wire to lanes 0 to 4
   u_lane0/hold5967/A          slew 959.3   967.5    wire 320.6 ps
   u_lane0/hold5967/Y (HB4xp67_R)          1360.0
   u_lane0/u_ctrl.drain_start_reg/D        1485.7    required 1370.0, slack -115.7

The same session with ``report_check_types -max_slew -violators`` found 105 pins over the 320 ps limit at SS in ``short``: 103 at the first cells of the lanes (input buffers and hold buffers behind the lanes' control pins, up to 1,012.8 ps at ``u_lane0/input1/A``) and the 2 pins of the top that sign-off reports. On top run 15's final netlists and parasitics the count was 103, 102 of them in the lanes, up to 1,004.4 ps, while its flat timing passed (+22.7 ps on the control group). The sequencer drives each control bit to several lanes from one cell in the south strip; the top's repair, its ECO and its sign-off read each lane as its Liberty view, whose input pins carry a capacitance but no slew limit, so nothing asked for buffers on these nets, and ``make flat-timing`` reports timing only. The slew counts were run by hand for this record (``report_check_types`` in the flat-timing session); they are not part of a make target yet.


Hand-off
--------

``make handoff SIGNOFF_DIR_hcmp=build/signoff/hcmp-record SIGNOFF_DIR_hcmp_lane=build/signoff/hcmp_lane HANDOFF_JOBS=3 THREADS=1`` built every view of both levels from the release layouts and read each back: ``== handoff: 264 passed, 0 failed`` in 2,239 s. The top's netlist and parasitics came from the full run with ``--record``, whose folder is complete, since ``make signoff``'s own top folder was left by the killed run. Read back with the lane by its view at the top, the 18 worst setup and hold slacks (2 levels, 3 modes, 3 corners) equal the figures of the two sign-off runs to the tenth of a ps. The clock insertion per pin and corner is in ``doc/integration.rst``.

Against the closure run
-----------------------

.. list-table:: Top run 15 (closure) against top run 16 (release)
   :header-rows: 1

   * - Figure
     - Top run 15
     - Top run 16
   * - setup at SS, ``short``
     - met
     - +29.4 ps
   * - hold, every mode and corner
     - input hold in ``shift`` -1.8 ps at SS, -10.8 ps at FF on 4 to 6 bus inputs
     - met, worst +2.9 ps at FF
   * - slew at SS
     - none over
     - 2 pins, 330.7 and 320.6 ps against 320 ps
   * - whole-block insertion and skew at SS, ``short``
     - 522.9 ps, 79.7 ps
     - 512.5 ps, 61.6 ps
   * - whole-block insertion and skew at FF, ``short``
     - 347.5 ps, 59.1 ps
     - 345.8 ps, 56.5 ps
   * - utilization of the top's own area, SLVT
     - 52.6%, 11.1%
     - 52.5%, 9.9%
   * - static drop ``VDD``, ``VSS``
     - 0.78%, 0.75%
     - 0.785%, 0.746%
   * - sign-off
     - 25 passed; open ``slack``, ``macros``, ``record``
     - 26 passed; ``electrical`` missed, ``macros`` open (``slack`` and ``record`` only on stale rows)

The differences come from the one flow change: 125 more hold buffers in ``shift`` (25 after the tree, 99 at global route, 1 more in ``short`` at global route), which changed the placement that global and detailed routing started from. Setup after global-route repair came out better, the whole block's skew lower, and two long nets slower.
