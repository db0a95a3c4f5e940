Lane sized for its routed database
==================================

Lane run 6 (``route_lane.rst``) was sized for its placement: 54.0% placed, 58.9% after routing against a target of 54% within one point. Runs 7 and 8 size the lane for its routed cells and give it the deeper notch that holds the whole staging memory above the top's south strip (``top_strip.rst``). Both were built by ``make LEVEL=hcmp_lane`` in ``build/hcmp_lane`` at 8 threads.

Settings
--------

* ``LANE_NOTCH_HEIGHT`` 43.2 um (run 6: 31.05 um).
* ``PLACE_GROWTH_hcmp_lane`` 1.14: the tree, repair and hold buffers added 14% of cell area in run 6 (3,390 um2 placed, 3,872 um2 routed). The placed goal of the project's target check is 49.5%.
* The lane is 63.072 x 185.220 um, with 10,625 um2 of core outside the notch, and the banks stand 7.29 um apart from 44.82 um up.

Run 7
-----

Built with a working copy between commits c3e3ede and 83a6d89: the flow of 83a6d89 without the ECO stage and without the fanout split. Placed 49.6% (3,393 um2 of cells); after the tree setup +68.3 ps and hold +10.3 ps; detailed routing 1,965 s, 0 markers; final stage setup +69.0 ps (``short``), +265.1 ps (``long``), hold +12.9 ps, all estimated by the flow from extracted parasitics. Utilization after routing 54.1% (``make LEVEL=hcmp_lane final-targets``, 20 of 20).

The full ``signoff run signoff/hcmp_lane.toml`` failed one check: ``electrical``, with 45 pins over the slew limit at SS (31 at TT, 49 at FF), all on two nets::

   _21400_/A                               0.320000    0.353249   -0.033249 (VIOLATED)
   _25261_/B                               0.320000    0.326492   -0.006492 (VIOLATED)

``net4188`` (92 sinks, driven by ``BUFx10``) and ``net4154`` (65 sinks, ``BUFx5``), both buffer trees that placement's repair built. The same pins read 139 to 164 ps from placement, 229 to 248 ps from the global route, and 320 to 353 ps extracted from the routes, so no margin that the flow's repairs keep at those stages caught them. What was tried:

.. list-table::
   :header-rows: 1

   * - Fix
     - Result
   * - design repair and an incremental detailed route after routing (first ECO stage)
     - 3 cells changed and 6 nets unrouted; the router then took up every net again and had 405,717 markers halfway through its first pass; stopped
   * - SLVT flavour for the drivers of the nets over the limit, no wire change (the ECO stage as committed)
     - 50 violations to 43 at SS in ``short``; the nets are wire-bound
   * - slew margin of 30% for design repair at global route
     - stopped after more than ten minutes on one core (incremental route, and also without it)
   * - every net of more than 32 sinks split at global route
     - 165 nets, 1,292 buffers (+1.9% area) and 739 setup endpoints to repair; stopped
   * - every net of more than 64 sinks split after the tree (``flow/cts/cts.tcl``, run 8)
     - 19 nets, 29 buffers; no slew or capacitance violation after routing

Run 8
-----

The flow of commit 83a6d89. After the tree setup +20.5 ps and hold +10.3 ps, at global route after repair +22.4 ps and +5.3 ps; detailed routing 1,873 s, seven rounds, 0 markers; the ECO stage found no pin over its slew or capacitance limit and changed nothing. Final stage (flow's own extraction, both corners in one session): setup +28.2 ps (``short``), +267.1 ps (``long``), hold +12.2 ps (``short``) and +10.7 ps (``shift``); 159,386 fillers. Utilization 54.2% (3,884 um2 of cells), SLVT 12.3% of 26,237 cells, final-targets 20 of 20.

The fanout split costs setup: +20.5 ps after the tree against +68.3 ps in run 7, and +28.2 ps at the end against +69.0 ps.

Timing views (``flow/views/write.tcl``, one session a corner): mean flop latency from ``clk_tdc_a`` 404.3 ps at SS (387.4 to 429.7 ps over 4,002 pins), 306.2 ps at TT, 251.8 ps at FF; ``dl_valid`` 547.6 ps after ``clk_tdc_a`` at SS, 323.6 ps at FF.
