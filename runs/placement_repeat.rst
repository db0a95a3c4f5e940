Placement repeats
=================

From one floorplan the lane's placement stage gave one of two databases. Lane run 9's placement (8,164 cells mirrored) came in most runs, and another one (8,165 mirrored) in the rest, one of them in the first start of the clean run of commit 526ea3d, which then built another lane layout (run record "Clean sign-off of commit 526ea3d"). Each later stage repeats on a given input, so the one unsteady step decided which layout a build from the committed files gave.

Cause
-----

In every pair of differing runs the placement logs agree line for line, legalized wire length included (134,881.0 um), down to the mirroring after legalization (``optimize_mirroring``), and part from there::

   [INFO DPL-0020] Mirrored 8165 instances          [INFO DPL-0020] Mirrored 8164 instances
   [INFO DPL-0022] HPWL after           133120.2 u  [INFO DPL-0022] HPWL after           133119.9 u

The mirroring step takes its candidate cells from the nets in the order of their length, and leaves nets of equal length in the order in which it holds them. Which of the two results came did not follow the thread count. The earlier record counted 14 of 14 runs at one thread as lane run 9's placement, and the placement stage at one thread was the remedy that it proposed. This session, with the placement session at one thread (``openroad -threads 1`` and ``THREADS=1``, since ``flow/floorplan/read_libs.tcl`` sets the thread count from ``THREADS``), six runs started together in scratch folders gave the other placement, and seven started together a few minutes later gave lane run 9's. The top's placement from top run 19's floorplan gave top run 19's database at 8 threads and at one.

.. list-table::
   :header-rows: 1

   * - Placement session
     - Runs
     - Lane run 9's placement (``f4e7a1f5``)
     - The other placement (``448e2cd9``)
   * - 8 threads, earlier record
     - 16
     - 13
     - 3
   * - one thread, earlier record
     - 14
     - 14
     - 0
   * - one thread, six scratch folders started together, one core each
     - 6
     - 0
     - 6
   * - one thread, seven scratch folders started together, one core each
     - 7
     - 7
     - 0
   * - one thread, in the checkout (``make LEVEL=hcmp_lane``)
     - 1
     - 0
     - 1

Fix
---

The flow no longer calls ``optimize_mirroring``. ``mirror_cells`` in ``flow/floorplan/query.tcl`` takes the same steps in a fixed order: candidates are the movable core cells with a pin on the edge of a net's box, from the longest net down, nets of equal length in name order, and a cell keeps its mirror image only where that shortens its nets (supply and special nets and nets of more than 100 pins left out). The placement stage and the tree stage's legalization (``close_tree_stage`` in ``flow/cts/tree.tcl``) both call it, and the placement stage runs at ``THREADS`` as before. Run on lane run 9's mirrored placement, it mirrored 310 more cells and gave byte for byte the same database in two sessions, one at one thread in one folder, one at 8 threads in another with a 3,000-character variable added to the environment (4.5 s each).

This gives both levels new layouts: lane run 10 and top run 20.

Repeats with the fix
--------------------

Lane: the placement stage (``make LEVEL=hcmp_lane place THREADS=8``) from lane run 9's floorplan and supply databases, which the new flow rebuilds byte for byte (``4_pdn.odb`` ``5fe26b63``).

.. list-table::
   :header-rows: 1

   * - Where
     - Cores
     - Placement database
   * - the checkout, inside ``make signoff`` (lane run 10)
     - all 15 (the placement stage is not pinned)
     - ``86fb2545730badd8f857664b1efd8995``
   * - four scratch folders started together
     - 0-1, 2-3, 12-13, 14
     - the same, 4 of 4
   * - a scratch folder
     - 0-3
     - the same
   * - a scratch folder, a 3,000-character variable added to the environment
     - 12-14
     - the same
   * - a scratch folder with a 33-character name
     - 0-1
     - the same
   * - a scratch folder, ``MALLOC_ARENA_MAX=1``
     - all 15
     - the same

Each mirrored 6,511 of 21,771 candidate cells, from 134,205.1 um to 132,444.8 um of net length.

Top: the floorplan, supply and placement stages (``make LEVEL=hcmp place THREADS=8``) from top run 19's synthesized and scan databases, on lane run 10's views. Each gave the same floorplan (``cd6f3256``) and supply (``a8b87312``) databases as top run 19, since lane run 10's abstract is byte for byte lane run 9's, and the same placement:

.. list-table::
   :header-rows: 1

   * - Where
     - Cores
     - Lane views
     - Placement database
   * - the checkout, inside ``make signoff`` (top run 20)
     - all 15
     - lane run 10's, as written
     - ``0844f599548d72230bc3e65118886590``
   * - two scratch folders started together, one with a 2,000-character variable added
     - 0-3, 12-14
     - the same
     - the same, 2 of 2
   * - a scratch folder
     - 0-3
     - lane run 10's repeat, whose timing groups came in another order
     - the same
   * - a scratch folder, then on to the tree and global route stages
     - 0-3, 12-14
     - lane run 10's, sorted
     - the same

Later stages
------------

Each level's stages after placement ran twice from its placement: in the checkout (lane run 10 and top run 20, inside ``make signoff``) and in a scratch folder (cores 0-3 and 12-14, 8 threads), with other runs beside both.

.. list-table::
   :header-rows: 1

   * - File
     - Lane run 10
     - Lane repeat
   * - ``6_1_cts.odb``
     - ``eaeff1f65d291ac04a17fd81ecc3395b``
     - the same
   * - ``6_2_groute.odb``
     - ``c35cea29ccbbd11908d635065bddc094``
     - the same
   * - ``6_3_route.odb`` and ``6_4_eco.odb`` (no change at the ECO)
     - ``4d6d9cdd372275b52d58a2772727c59a``
     - the same
   * - ``6_final.odb``
     - ``9c02d2794cf7013b412a3f73c178718a``
     - the same
   * - ``6_final.def``
     - ``8ca839a7184e94b0381f7162728d0545``
     - the same
   * - ``6_final.v``
     - ``fa83f9ea8276e2c11b948d528e26ffa5``
     - the same
   * - ``6_final.gds``, time stamps left out (``scripts/digest/gds_digest.py``)
     - ``8e93192324e23d66037de3d990811dfd``
     - the same (584 bytes of time stamps differ)
   * - ``hcmp_lane.lef``
     - ``df7fb3e5434b2ecc7b1c7b85e6287bb0`` (lane run 9's)
     - the same
   * - ``hcmp_lane_SS.lib``, ``_TT``, ``_FF``, as written
     - ``3849fe23``, ``2048997d``, ``aae88a87``
     - ``45b80c1c``, ``5ea02366``, ``42a1203d``: the same arcs, each pin's timing groups in another order
   * - the same, sorted as ``flow/views/write.tcl`` now writes them
     - ``c4bd92fad0c0b317d2355f4d72ec83b6``, ``07b84b94454a1816e461580a08988b7d``, ``7eb478c060a7d435977fa9700de418e3``
     - the same

The views were the one product that did not repeat: ``write_timing_model`` gave each pin's timing groups in an order that changed from one session to the next. The top's stages hash the views, so a build would have redone the top for nothing, and the order could in principle reach the top's repair. The writer now sorts the groups (commit 30a4300), and the repeat's views, written again by it, equal lane run 10's views sorted. A top placement from the unsorted repeat views equalled top run 20's.

The top's later stages were repeated from its placement through the tree and global route stages (``6_1_cts.odb`` ``35e8c818``, ``6_2_groute.odb`` ``743dd524``, the same in both), on lane run 10's sorted views. Its detailed routing and later stages were not repeated, since top run 20 fails sign-off (below) and will change.

The new layouts
---------------

Lane run 10 gives SIGNOFF PASS (28 passed, its figures written into the record), with setup +18.8 ps at SS against lane run 9's +2.6 ps and hold +10.9 ps at FF. Top run 20 gives SIGNOFF FAIL on two items, both in the coder's clock gates:

* ``electrical``: the enable net of the 33 copies of one clock gate (``net9901``, 79 sinks) is driven by one BUFx10 across about 75 um, and its far pins read up to 333.2 ps at SS against 320 ps (7 pins; 8 at FF). The ECO's SLVT swap of the driver could not mend it, and flat timing fails on the same pins in all nine sessions.
* ``clocks``: 9 of 3,815 clock pins read 70.4 ps at TT against 60 ps (``u_coder.emit_left[8]_reg/CLK``).

Every timing item passed (setup +30.7 ps at SS, hold +9.5 ps at FF). In top run 19 neither net was over its limit. The lane splits every net of more than 64 sinks in its tree stage and the top did not; a scratch run of the top's later stages from top run 20's placement that does so (``set_max_fanout 64`` before the tree stage's repair in ``flow/cts/top.tcl``, not committed) gave::

   == eco hcmp: 0 slew and capacitance violations after routing
   == eco hcmp: after the ECO: short, setup WNS 31.4 TNS 0.0, hold WNS 17.0 TNS 0.0 ps
   == finish hcmp: final: short, setup WNS -2.5 TNS -2.5, hold WNS -24.3 TNS -956.9 ps

The final report times both corners in one session, which has read hold misses that sign-off does not see before (top run 19 read -27.3 ps there and +9.2 ps in sign-off), but its setup figure is below the ECO's. Neither sign-off nor the clock slew check has judged that layout.
