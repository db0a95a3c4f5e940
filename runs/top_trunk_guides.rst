Clock trunk guides: top run 27
==============================

On top run 26 (commit 70336ea, on lane run 11) ``make switch-dcd`` failed: the clock trees delayed falling edges 19.76 ps more than rising ones at SS on the path from ``clk_tdc_b`` to lane 3's multiplexer, 43.39 ps with the 5% derate, against the interface's budget of 40 ps (lane 2 from ``clk_tdc_b``: 41.80 ps). Release 1.1 (top run 22) had kept it, at 38.85 ps. Top run 27 (commit 09a1f55) routes the ``clk_tdc_b`` trunk along guides of its own and passes with 37.65 ps. The lane is lane run 11 throughout, unchanged.

Cause
-----

``make switch-dcd`` on top run 26 gives each stage's rising and falling delay (report excerpts in ``runs/top_run26_reports.txt`` and below). Lanes 2 and 3 from ``clk_tdc_b`` stood out against every other path in three wires: 15.09, 13.99 and 13.04 ps from the port buffer through the first three trunk buffers (11.89, 11.15 and 12.35 ps on the ``clk_tdc_a`` trunk to the same lanes), and 15.87 ps from ``trunk_clk_tdc_b_3_1`` into lane 3's clock pin (7.07 ps on ``clk_tdc_a``'s wire into the same lane). The slow edge at lane 3's pin also made its port buffer 4.37 ps asymmetric, against 2.84 to 3.61 ps on the other lanes.

The routed nets (``build/hcmp/6_final.def`` of top run 26) show why. The global router gives the clock layer range (M4 to M7) only to a clock net that drives no register clock pin, and the lane views mark their clock pins as register clocks, so each trunk net into a pair of lanes is routed as a signal, from M2 up. ``trunk_clk_tdc_b_3_1_net`` ran 39.7 um on M2 from lane 2's pin, went up on M5 to y = 40.5 um at x = 225.4 um, in lane 3's notch, across on M6 and down again on M7 (M2 39.7 um, M3 14.5, M5 17.9, M6 28.5, M7 23.5). The ``clk_tdc_a`` net of the same pair ran straight along the row of pins on M6 (y = 17.04 um). The nets between trunk buffers, which do take the clock range, ran on M4 with jogs.

Change
------

``flow/route/trunk_guides.tcl`` runs after the top's last global route (``GROUTE_AFTER`` in ``flow/levels/hcmp.mk``) and gives the nine nets of each trunk named in ``TRUNK_GUIDE_PORTS`` (``clk_tdc_b``) new guides for the detailed router: the global router's pin guides, a stack from each pin's layer to M7 in the pin's grid cell (M2 to M4 also in the cells around a standard cell's pin), and M5, M6 and M7 over the rectangle of the net's pins, widened by a grid cell at each end and four cells below (and above, where no pin is a lane's). The report ``build/hcmp/reports/groute_trunk_guides.txt`` gives each net's guides before and after. The ``clk_tdc_a`` trunk keeps the global router's guides: an earlier lane clock in ``short`` costs the pixel inputs setup, where flat timing of top run 26 had 6.8 ps; in ``long`` (``clk_tdc_b``, 1.6 ns) setup had 217.9 ps.

The commit also changed ``flow/route/eco.tcl``, in its comments only. The lane's ECO stage, rebuilt with it in a second checkout, wrote the same database (MD5 e76eebc2...), and the lane's sign-off gave SIGNOFF PASS, 28 passed, with lane run 11's figures.

Top run 27
----------

``make LEVEL=hcmp THREADS=8 CORES=7-14 finish`` rebuilt the top from the floorplan, since its settings file changed. The tree stage's summary lines are those of top run 24. The guides session wrote, for instance::

    groute hcmp: trunk_clk_tdc_b_3_1_net: 3 pins, area 184.11 5.70 254.79 17.10 um
      before: M2 41.0, M3 17.1, M4 1.1, M5 17.1, M6 29.6, M7 24.5
      after:  M1 0.6, M2 2.3, M3 2.3, M4 2.3, M5 72.4, M6 72.4, M7 72.4

Detailed routing ended with 0 markers (the stage logged 3,969 s). Every net of the ``clk_tdc_b`` trunk now runs on M6, with its risers on M5 and M7: ``trunk_clk_tdc_b_3_1_net`` has M2 0.1 um, M3 0.1, M4 0.2, M5 5.8, M6 71.8 and M7 4.0. The ``clk_tdc_a`` and ``scan_clk`` trunks keep the global router's layers; ``trunk_scan_clk_3_0_net`` runs 69.1 um on M2 (lengths per layer of every trunk net in ``runs/top_run27_reports.txt``).

The ECO stage swapped 547 cells on failing setup paths to SLVT (setup at SS from -54.7 to +30.3 ps) and slowed 10 cells to RVT for hold, stepped no hold cell, and put ``eco_slew_0`` on the net to ``u_lane3/scan_in[0]`` as in top runs 25 and 26. Its routing session stopped twice with DRT-1231 (on ``u_seq.left_drops[0][15]_reg/SI``, then ``u_cfg_sync.held[36]_reg/SE``, cells that it had not changed) and routed with 0 markers on its third try (2,483 s for that try). Hold at FF after the ECO: +8.1 ps in ``short`` and ``long``, +6.6 ps in ``shift`` (top run 26: +8.6, +2.8, +6.5 ps).

Duty-cycle distortion
---------------------

``make switch-dcd`` on the sign-off folders of lane run 11 and top run 27: 8 passed, 0 failed.

.. list-table:: Largest distortion at SS and its derated sum, ps (``make switch-dcd``)
   :header-rows: 1

   * - Path
     - Top run 26
     - Top run 27
   * - ``u_lane3`` from ``clk_tdc_b``
     - 19.76, 43.39
     - 15.24, 35.91
   * - ``u_lane2`` from ``clk_tdc_b``
     - 18.92, 41.80
     - 15.34, 36.11
   * - ``u_lane4`` from ``clk_tdc_b``
     - 17.52, 39.07
     - 15.42, 36.30
   * - largest from ``clk_tdc_b``
     - 19.76, 43.39 (``u_lane3``)
     - 15.42, 36.30 (``u_lane4``)
   * - largest from ``clk_tdc_a``
     - 16.24, 37.76 (``u_lane3``)
     - 16.23, 37.65 (``u_lane3``)
   * - largest of all, against 40 ps
     - 43.39 (failed)
     - 37.65 (passed)
   * - largest derated at FF
     - 28.24
     - 22.44

On lane 3's ``clk_tdc_b`` path the wires into the three trunk buffers and the lane's pin now take 10.60, 8.34, 9.47 and 7.26 ps, and the lane's port buffer 2.95 ps of asymmetry. On the ``clk_tdc_a`` paths the distortion is within 0.2 ps of top run 26's, and the latencies are up to 2.3 ps shorter.

Sign-off and checks
-------------------

``signoff run signoff/hcmp.toml -j 7 --record`` on top run 27: SIGNOFF OPEN, 28 passed, open ``macros`` alone (the ``tool:`` row, 8 bounding-box overlaps at the lanes' notches; ``flow/place/check_overlap.tcl`` on ``build/hcmp/6_final.odb`` finds 0). ``signoff run signoff/hcmp_lane.toml -j 6 --record`` on lane run 11: SIGNOFF PASS, 28 passed, its figures unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 26 (70336ea)
     - Top run 27 (09a1f55)
   * - Verdict
     - SIGNOFF OPEN, 28 passed, open ``macros``
     - SIGNOFF OPEN, 28 passed, open ``macros``
   * - Setup at SS (``short``, ``long``)
     - +28.5 ps, +217.9 ps
     - +29.9 ps (staging memory 0 into ``u_coder.word[24]_reg``), +216.1 ps
   * - Hold at FF (``short``, ``long``, ``shift``)
     - +8.6 ps, +2.8 ps, +6.5 ps
     - +8.1 ps, +8.1 ps (``u_coder.word[41]_reg`` to ``word[42]_reg``), +6.6 ps (``hwdata[30]``)
   * - Worst slew at a lane input, SS
     - 194.2 ps
     - 196.7 ps (``u_lane2/ctl_depth[1]``, limit 200 ps)
   * - Static drop, clock slew at TT
     - 0.761%, 44.4 ps
     - 0.761%, 45.7 ps
   * - Cells, die
     - 23,782, 104,523 um2
     - 23,782, 104,523 um2

The project's checks on lane run 11 and top run 27. Those marked (p) read the folder of a separate ``signoff run signoff/hcmp.toml --only parasitics`` of the same layout, started beside the full run so that they could begin an hour earlier; its netlist is the same file (``cffba956...``) and its SPEF the same but for the date line.

* ``make switch-dcd``: 8 passed, 0 failed (table above).
* ``make LEVEL=hcmp clock-check`` (p): 18 passed, 0 failed; whole block at SS 497.5 ps and 65.8 ps of skew in ``short``, 492.1 ps and 65.7 ps in ``long`` (top run 26: 518.7 ps and 92.1 ps in ``long``, at lane 3).
* ``make flat-timing`` (p): 126 passed, 0 failed; setup +12.0 ps at SS (``pix_bin[12]`` into lane 0), hold +8.1 ps at FF.
* ``make LEVEL=hcmp final-targets``: 35 passed, 0 failed (23,782 cells, utilization 52.5%, SLVT 8.9%, 11.7% with the lanes).
* ``make xcheck`` (p): 16 passed, 0 failed. ``make switch-sim`` (p): 6 passed, 0 failed (shortest phase 0.500 ns, settled within 9.246 ns).
* ``make LEVEL=hcmp scan-sim`` (p): 8 passed, 0 failed; ``make LEVEL=flat scan-sim`` (p): 72 passed, 0 failed in 2,728 s.
* ``make switch-sim-timed`` (p): 18 passed, 0 failed in 3,710 s: shortest phase 0.483 ns at SS (``u_lane4``; release 1.1 0.483 ns, top run 26 0.482 ns) and 0.493 ns at FF, 0.490 ns and 0.498 ns at the top's own multiplexer, each against 0.460 ns allowed; every multiplexer settled within 9.381 ns at SS and 9.310 ns at FF.
* ``make switch-sim-timed-negative`` (p): 8 passed, 0 failed in 2,601 s: the assertions fired on each of the four faults (interlock, late, mixed, narrow), and the checks that must stay quiet did.
* ``make handoff HANDOFF_JOBS=3 THREADS=1`` (p): 280 passed, 0 failed in 1,811 s. The lane's files have the checksums of top run 24's hand-off but for its three SPEF files: the lane's sign-off ran again in this session, and a SPEF carries the date of its extraction; their other content was not compared. The top's files (its SPEF from the parasitics run)::

    hcmp/hcmp.gds                            06b8e7e7d05292b263a54336e6c0044c60ebfdf0cef1daa467067198ff84270f
    hcmp/hcmp.lef                            68caa83950e021dff6f9d388cb8194c38831aaab66cc91f327a30d915c12d9c8
    hcmp/hcmp.v                              f2b72799e4ade0053d6678aa593456bbd066eca93174145be44e6aafc9d78863
    hcmp/hcmp.pg.v                           8c6965937892b0db58d5f5dc53e13f40a91d361f6ffccf10ccdf4ff80c004c31
    hcmp/hcmp_SS.spef                        4bb568994ee2e56943add4e203d52006b8480bc85d7759cb15a10e8ab8a65f93
    hcmp/hcmp_TT.spef                        4bb568994ee2e56943add4e203d52006b8480bc85d7759cb15a10e8ab8a65f93
    hcmp/hcmp_FF.spef                        4bb568994ee2e56943add4e203d52006b8480bc85d7759cb15a10e8ab8a65f93
    hcmp/hcmp_short_SS.sdc                   157ebe2679db61fe83451b5cdae80d6806ce42ba3b066e881256598a5f55e3ae
    hcmp/hcmp_short_TT.sdc                   4c59032099aa640d9ede815fbd4fa41d139d994d17515519b88bc14f3b0c3bab
    hcmp/hcmp_short_FF.sdc                   309d5ee3a7c6dd4f72e716786fca3697b2390af73a525332c12de84b4140a242
    hcmp/hcmp_long_SS.sdc                    a3da85788e00852e9aea958acb338be97fe7f17cc1023d58a77870b3ba84e259
    hcmp/hcmp_long_TT.sdc                    46470f465963719cb7855d0bc758de1b18dfc9d88463cdcfe1be4ea66d68ef90
    hcmp/hcmp_long_FF.sdc                    4a745acd820ddb2727954f2b8763e3c0b8b68c301b929f645ebaf0c977b6d663
    hcmp/hcmp_shift_SS.sdc                   881d1bb9eb4daa2e3aa1af67462a23a49aad79592aa25648e167840ab3857932
    hcmp/hcmp_shift_TT.sdc                   58119c097f98d9c9056eb3f19a38cc0a4ba1d97cb883fdc8a91eb7c16410e67a
    hcmp/hcmp_shift_FF.sdc                   31e385dd8894fe47239b072a9a34f98d4ef118b93c4f0ff38b2a677dd41e7f0f
    hcmp/hcmp_short_SS.lib                   46f99d76b13c2feb146b0b412a50c378be86806459fd6b5d59e60683c0199bf4
    hcmp/hcmp_short_TT.lib                   f64c45dcd8b35ea637e2658996f5a332d4ba577a41d64f3f766941b979edf576
    hcmp/hcmp_short_FF.lib                   9c2e664beb06d8cc5cd4926eb55dc13b3809af92114d81d66770c9a99ced0378
    hcmp/hcmp_long_SS.lib                    86ca9c5ba9fdac2f4cccb68bac7d244fbc112465a27f07bc10b813e14d03a95c
    hcmp/hcmp_long_TT.lib                    4a506e4d82642ca75162fffda9c22bfcf50a7f312235c729757fd634b46f569f
    hcmp/hcmp_long_FF.lib                    cd0beed5ab3c406d79639e4ccbe9180a712043af1c8c7b2bac2d7d0530a959d4
    hcmp/hcmp_shift_SS.lib                   e62c5f0e40123c43aaac76082f843be4cc40f219c54fac27e8df29e611877a49
    hcmp/hcmp_shift_TT.lib                   2c358283aeb07f068811329d7de13cd6d2f357bbe88bb374f25b202897dd39bd
    hcmp/hcmp_shift_FF.lib                   e27faf3e48df28580542946361a81309aa066de2a793452dad5ccfb81337bd3d

