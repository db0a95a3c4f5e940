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
