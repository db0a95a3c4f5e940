Release 1.1 run
===============

Release 1.1 is commit 334dc1c: its flow, constraints, RTL and settings built lane run 10 and top run 22. The release run built both levels from nothing on a clean clone of that commit and judged them; then the release bars, the hand-off and the timed clock-switch simulation ran on its layouts, in the same clone. Every run below is on this machine (15 cores, 47 GB) at ``THREADS=8``.

The build
---------

``SIGNOFF_CLEAN=1 make signoff`` on a clean clone of 334dc1c, with an empty build folder and default settings (``SIGNOFF_JOBS=6``), started at 23:24 and ended ``== signoff: 13 of 14 steps passed in 212 min, failed: signoff-hcmp``, with ``peak memory in use 37.4 GB, 142 min after the start`` (the top's sign-off run). It was alone on the machine for its first 172 minutes, to the end of the top's sign-off run; its last 40 minutes (the simulations and checks of the final netlists) ran beside the timed clock-switch simulation below and one 12-minute run of two formal proofs, which together held 8 to 10 of the 15 cores. The one failed step is the top's sign-off run, whose verdict is SIGNOFF OPEN with nothing open but the ``tool:`` row for ``macros``; the summary counts a sign-off step as passed only on SIGNOFF PASS.

.. list-table:: Steps of the release run
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - build-hcmp_lane
     - lane to GDS and its views
     - 2,511 s
   * - signoff-hcmp_lane, beside the top's build
     - SIGNOFF PASS hcmp_lane: 29 passed (``lock`` among them); not applicable: frozen, antenna, rebuilt, levels, faults
     - 1,310 s
   * - final-targets, clock-check, scan-sim of the lane
     - 20 of 20; 18 of 18 (351.8 ps and 40.3 ps at SS in ``short``); 8 of 8
     - 15 s, 77 s, 154 s
   * - build-hcmp
     - top to GDS
     - 5,678 s
   * - signoff-hcmp
     - SIGNOFF OPEN hcmp (not signed off): 29 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults
     - 2,152 s
   * - final-targets of the top
     - 35 of 35
     - 20 s
   * - scan-sim top, flat
     - 8 of 8; 72 of 72
     - 140 s; 2,411 s
   * - xcheck
     - 16 of 16
     - 519 s
   * - clock-check of the top
     - 18 of 18: 508.5 ps and 56.6 ps at SS in ``short``, 500.6 ps and 52.5 ps in ``long``, 401.0 ps and 52.7 ps at TT
     - 557 s
   * - flat-timing
     - 126 of 126: setup +14.9 ps at SS in ``short`` (``pix_bin[204]`` into lane 3), hold +8.5 ps at FF in every mode
     - 570 s
   * - switch-sim (no delays)
     - 6 of 6, shortest phase 0.500 ns, settled within 9.246 ns
     - 1,031 s

Against the repeat record
-------------------------

Every file that the repeat record lists came out byte for byte (``make layout-digest`` in the clone and in the checkout's build folder, which holds top run 22's second build and lane run 10's rebuild; the GDS digest leaves out its time stamps):

.. list-table::
   :header-rows: 1

   * - File
     - Lane (lane run 10)
     - Top (top run 22)
   * - ``5_place.odb``
     - ``86fb2545``
     - ``0844f599``
   * - ``6_1_cts.odb``, ``6_2_groute.odb``
     - ``eaeff1f6``, ``c35cea29``
     - ``ebbecf99``, ``721cfd19``
   * - ``6_3_route.odb``, ``6_4_eco.odb``
     - ``4d6d9cdd``, ``4d6d9cdd``
     - ``0ff7d982``, ``9e81faff``
   * - ``6_final.odb``
     - ``9c02d279``
     - ``577ac3cb``
   * - ``6_final.def``
     - ``8ca839a7``
     - ``3f5d8f02``
   * - ``6_final.v``
     - ``fa83f9ea``
     - ``23074d8c``
   * - ``6_final.gds`` digest
     - ``8e93192324e23d66037de3d990811dfd``
     - ``44273fcc5b69d6894ee8cb8a23200772``
   * - ``hcmp_lane.lef``; ``hcmp_lane_SS.lib``, ``_TT``, ``_FF``
     - ``df7fb3e5``; ``c4bd92fa``, ``07b84b94``, ``7eb478c0``
     -

Every stage's database of both levels equals, so the sign-off figures are those of top run 22 and lane run 10 (``runs/signoff.csv``): lane setup +18.8 ps at SS in ``short``, hold +10.9 ps at FF, drop 1.36% and 1.22%; top setup +16.1 ps at SS in ``short`` (``pix_bin[204]`` into lane 3), +158.0 ps in ``long``, hold +8.5 ps at FF (``u_coder.word[45]_reg/SI``), clock slew 44.7 ps at TT, drop 0.785% and 0.746% at 549.1 mW, DRC 0 outside the stock classes, LVS passed. The run was made without ``SIGNOFF_RECORD``; the ``record`` item of both runs compared 16 of 16 figures with the record and passed.

Release bars
------------

Each level's ``signoff run --release -j 6`` on the release run's layouts, in a folder of its own, once:

* ``hcmp_lane`` (1,356 s, beside the top's release run and the hand-off): ``SIGNOFF PASS hcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Signed off.
* ``hcmp`` (2,705 s, beside the end of the timed simulation, the lane's release run and the hand-off): ``SIGNOFF FAIL hcmp (not signed off): 29 passed; failed: macros; not applicable: frozen, antenna, rebuilt, faults``. Every other check passed with the figures of the sign-off run above (``record`` 16 of 16).

The top cannot pass the release bars on this floorplan while the tool compares bounding boxes: under them the open ``macros`` item (8 overlaps, each a staging memory in its lane's notch) fails. ``flow/place/check_overlap.tcl`` on the notched outlines finds 0 overlaps on the final database.

Clock switch
------------

``make switch-dcd`` (84 s), ``make switch-sim-timed`` (SS and FF side by side, 3,329 s) and ``make switch-sim-timed-negative`` (its four fault cases at SS, 2,031 s) on the release run's final netlists and parasitics (``build/signoff/hcmp`` and ``build/signoff/hcmp_lane`` of the run), each multiplexer output held to 500 ps less the 40 ps duty-cycle distortion budget of the interface specification (section Clock switch):

* Distortion of the paths from the clock pins to the nine multiplexer outputs, fall less rise latency: 16.99 ps at most at SS (``u_lane6`` from ``clk_tdc_b``), 38.85 ps with its derate (``u_lane3`` from ``clk_tdc_a``), against the budget of 40 ps; 9.38 ps at FF (24.33 ps derated). At SS the top's part, from the clock pin to each lane's port, is 9.5 to 11.7 ps of it, and the lane's part, from its port to its multiplexer output, 4.4 to 6.4 ps. 8 of 8 items.
* Timed simulation, 18 of 18: shortest phase 0.483 ns at SS (``u_lane3``, a steady low phase of ``clk_tdc_a``), 17 ps short of 500 ps, and 0.488 ns at FF (12 ps short); the top's own output 0.488 ns at SS. No phase under the allowed 0.460 ns, no pulse made by a switch. Longest settling 9.384 ns at SS and 9.317 ns at FF, within 12.8 ns. 24 lines of 24 start with all nine multiplexers on one source.
* Negative cases, 8 of 8: ``interlock`` (both sources enabled: ``pulse_width`` fired, shortest phase 0.132 ns), ``late`` (``settled_in_time`` and ``settled_level`` fired; a glitch in reset reached every output and fired nothing), ``mixed`` (``settled_edge`` and ``one_source`` fired), ``narrow`` (``pulse_width`` fired on lane 3, and the settling checks passed).

The shortfall comes from the trees' duty-cycle distortion, which the trees of lane run 10 and top run 22 did not reduce at its cause; it is listed as open.

Hand-off
--------

``make handoff HANDOFF_JOBS=3 THREADS=1`` in the clone, on the release run's sign-off folders, beside the release runs: ``== handoff: 280 passed, 0 failed`` in 1,967 s. With the lane by its view at the top, the read-back timer gave the same worst setup and hold slack as the two sign-off runs in all 18 cases (2 levels, 3 modes, 3 corners), for example +16.1 ps setup at SS in ``short`` and +8.5 ps hold at FF at the top, +18.8 ps setup at SS in the lane. The whole block's clock insertion without derates, behind the multiplexers at SS in ``short``: 430.3 to 484.3 ps, mean 452.0 ps, over 35,543 sinks (``doc/integration.rst`` gives every pin, mode and corner).

The manifest (``build/handoff/manifest.tsv``, 44 files) gives each file's size in bytes and SHA-256; copied here from the release run's manifest. The GDS files carry time stamps and the SPEF files a ``*DATE`` line, so a rebuild gives other checksums for those two kinds; the GDS digests without time stamps are in the table above. The other files were not compared with an earlier hand-off.

::

   file                                    bytes  sha256
   hcmp_lane/hcmp_lane.gds              48156090  0cf09083b5bb7f7d271e30526ec79d3ac5ef4f998168a41c23a82c3696976616
   hcmp_lane/hcmp_lane.lef                 37460  c681df0f736a9a096aac31d463a9968b88b9770ff44a372c2be902ef360a823d
   hcmp_lane/hcmp_lane.v                 3288587  ca2206e5a08a386850016d01cf76975af47b881614bce120b2582665a1a5cffe
   hcmp_lane/hcmp_lane.pg.v              4074809  2afbf00ad3c14cf68b44150290c75d61622a962bec52bfd26f3428f2436d9967
   hcmp_lane/hcmp_lane_SS.spef          51733142  9c613e539d12439948c20784ae00e158b99a6ae981b40b485b3dadf8920b6c08
   hcmp_lane/hcmp_lane_TT.spef          51733142  9c613e539d12439948c20784ae00e158b99a6ae981b40b485b3dadf8920b6c08
   hcmp_lane/hcmp_lane_FF.spef          51733142  9c613e539d12439948c20784ae00e158b99a6ae981b40b485b3dadf8920b6c08
   hcmp_lane/hcmp_lane_short_SS.sdc        95424  0e75cc7dcadd64e753152637e01ec3cc1ac86edfa71935da91bd476132c9767e
   hcmp_lane/hcmp_lane_short_TT.sdc        99644  f4f6de00d2be3f158c2a8f7ce368f6a3e43bb2f61817bd9a23cae15d3d0af6e1
   hcmp_lane/hcmp_lane_short_FF.sdc        99644  42b746e40aa2859b9937851cdd6ad8fd515c7e87f6e57a8abe115075a9802e2a
   hcmp_lane/hcmp_lane_long_SS.sdc         95502  c01da11d013c4886ef976ad0ff8d1078c34be7ec66215cc3b2566602dc5be59d
   hcmp_lane/hcmp_lane_long_TT.sdc         99722  9db2c027e14d13736382659dbc9823ecea0fac039d2ddb7fc3091fa331b06555
   hcmp_lane/hcmp_lane_long_FF.sdc         99722  88826b873465db32f25d02c4c4923d9a945a92643134a33453b6a4a60b606558
   hcmp_lane/hcmp_lane_shift_SS.sdc        98073  d26a1b2dbab5c91b67ce2e29e8bc4e6b17df35b1819c07abde91647ccc3125b6
   hcmp_lane/hcmp_lane_shift_TT.sdc       102533  ae5d2a44c61283f374b448a0487c88259dee47ce41206a5644598fa71ff10418
   hcmp_lane/hcmp_lane_shift_FF.sdc       102533  7d4d044107cc928406ece94b03f6f203dc8f9808d19c042dfa592b6a578d2b55
   hcmp/hcmp.gds                        99105802  bc0f6151d21b21d7b218f4c7c5494bf18b8a3af3e6ddc3fc2804370883e3e463
   hcmp/hcmp.lef                          140879  d5d70b288b4fbf66070d1648b46d31cb61a4f6625f5411f036de2410f814a112
   hcmp/hcmp.v                           2799938  24d03b0c73ae10354a0dd5dba559522432332e59b9095a3849df30561a92603a
   hcmp/hcmp.pg.v                        3487310  c6646c3b5da8cb4aeb04392032f73d0e0dbd73b4f23babb11ea5c6cfbecae833
   hcmp/hcmp_SS.spef                    48419210  29c80db025f1072813f77fc6e38d3d70ff163f1ee5169784344d0cd7c0c44f06
   hcmp/hcmp_TT.spef                    48419210  29c80db025f1072813f77fc6e38d3d70ff163f1ee5169784344d0cd7c0c44f06
   hcmp/hcmp_FF.spef                    48419210  29c80db025f1072813f77fc6e38d3d70ff163f1ee5169784344d0cd7c0c44f06
   hcmp/hcmp_short_SS.sdc                 354127  f7fbfd52771d15f0b875ab06e34ae70bd0449612607aac07e24cc4838c77172b
   hcmp/hcmp_short_TT.sdc                 372987  78f4ba27beffcbe48c20cfe8045fcfa1236104c1d1d214e5b865098f985afbdf
   hcmp/hcmp_short_FF.sdc                 347351  a1084cd3808f9899bd32e42d7e919c3bb701b03aa694dd5ed7cc7a80a562cd37
   hcmp/hcmp_long_SS.sdc                  354289  2a48e1700cdc0f7f4be46620cedf090ec12d2348d910ae8f0ea4f3b1dbfa55c9
   hcmp/hcmp_long_TT.sdc                  373149  3ee37b64da6e439574a9fcd45389cf6d242d0191d616898cfec82da107a14151
   hcmp/hcmp_long_FF.sdc                  347513  60853bea06c87987438b2df0f30998b067b4dca2080abfc49ace7df23771cf62
   hcmp/hcmp_shift_SS.sdc                 372161  983b2acd1ee3eac2ed3661b83bdbb2788f310d185fb20dce110bff93b7032c4f
   hcmp/hcmp_shift_TT.sdc                 370473  982589e7991d5088b3fa46648fd39829350149b1847db52764c755c291429cb4
   hcmp/hcmp_shift_FF.sdc                 370473  56e49ff12f987db88a9bab699e46e3a743f829a4fd205d871fdc8fb1da85fead
   hcmp_lane/hcmp_lane_SS.lib             518909  ba9b2f9c9e340e9bdc295a92c99439408dcb145eee70947b7f46c8887a5665d0
   hcmp_lane/hcmp_lane_TT.lib             518212  e0fdff22360cdfd5eff18494654011a667ec67569eec65904cf8bd4853b3bc70
   hcmp_lane/hcmp_lane_FF.lib             517640  9efde441411fcb9b65027777ea21c14fc2142a2e4290f4efa87d75bb26e87418
   hcmp/hcmp_short_SS.lib                 560400  a9a4a7b1e12b76fd45d191f0ae22eb6a86b64600bb1d3fa212166c498eaeef27
   hcmp/hcmp_short_TT.lib                 559851  557e0eb5ff258fb1c880cb15976b8219fbd0b4b4d87eb9fb9b41d701fa19444c
   hcmp/hcmp_short_FF.lib                 559542  b920ea2a8ad1c464e7e7587494038adbcd23d2970b5375caaf83b6f51148c0de
   hcmp/hcmp_long_SS.lib                  560740  2d1162b161f4f63f66a08f305a0682bef98dc3b704967c2538d965d1af77e749
   hcmp/hcmp_long_TT.lib                  560190  d1bbd8943a4967c2060e203ca469b1ca9fee9a61d728834fc362de004a675bd7
   hcmp/hcmp_long_FF.lib                  559882  27d4aee3bbf19e98bfaa80c55d56bdae6190bc8283abacae4bd8df1b3427a8e4
   hcmp/hcmp_shift_SS.lib                 574877  6778455a685f7947c2de3ac5fe59a6daed0b95ea673a863156e76f3262ddef02
   hcmp/hcmp_shift_TT.lib                 574316  7c18be1eaa4e22abb858a3d658b6b29fdecfa2e300d06550f5cb37a122d0b277
   hcmp/hcmp_shift_FF.lib                 574002  07609214800cc9299738b9c8c81cde59ed16c794205d708ac876aef73591804a
