Top ECO: top runs 25 and 26
===========================

Top run 24 (commit cb9a132, on lane run 11) gave SIGNOFF FAIL at the top on two items that flavour swaps cannot mend: six pixel inputs of lane 3 missed hold at FF in ``long`` by up to 1.1 ps behind RVT HB1xp67 hold cells, and the lane pin ``u_lane3/scan_in[0]`` read 256.6 ps at SS against the lane view's 200 ps limit, 70 um from an SLVT BUFx4f (run record "Top outline and skew: top run 24"). Top run 25 (commit bdd917d) keeps top run 24's layout up to detailed routing and changes only the ECO stage (``flow/route/eco.tcl``). Every run here is ``make LEVEL=hcmp THREADS=8 CORES=7-14 finish`` in the checkout unless it says otherwise.

The ECO's edits
---------------

After its flavour swaps, the ECO stage of a level that names its hold cells (``HOLD_SLOW_CELLS``, the top's HB1xp67 to HB4xp67 RVT) now edits cells that move:

* a hold cell on the worst path to an endpoint still under the hold margin (8 ps at FF, in any mode) steps to the next cell of the list, where its outputs keep the 40 ps setup guard at SS;
* a net still over its slew limit behind an SLVT driver gets a copy of the driver halfway between the driver and the mean of its loads.

A session of its own locks every other cell, legalizes the edited ones, takes the wires off their nets, and routes again. Where the router stops with DRT-1231 on a pin of a cell that no edit touched, the session runs again with that cell's nets taken off as well (at most three tries). The hold sessions then time the result at FF in each mode.

In top run 25 the stage stepped 14 hold cells (12 from HB1xp67 to HB2xp67, 2 from HB2xp67 to HB3xp67) and put ``eco_slew_0`` (BUFx4f SLVT) at (238.711, 16.462) on the net to ``u_lane3/scan_in[0]``. Legalizing moved cells by 1.1 um at most. The first try of the routing session stopped in its second iteration with ``[ERROR DRT-1231] Pin u_seq.lane_counts\[30\]_reg/SE does not have access point``; the second, with that cell's nets taken off too, began at 406 markers and ended with 0 in 3,052 s. The stage took 4,705 s in all. Its database is byte for byte the one of the scratch try of the same edits on top run 24's database (MD5 44da0a93...).

::

    eco hcmp: 14 hold cells stepped, 1 buffers for slew, see build/hcmp/reports/eco_edits.txt
    eco hcmp: 15 cells placed, 34 nets routed again in 3052 s, 0 router markers
    eco hcmp: hold in short at fast, WNS 8.6 ps, 0 endpoints under 8 ps (round 3)
    eco hcmp: hold in long at fast, WNS 3.1 ps, 71 endpoints under 8 ps (round 3)
    eco hcmp: hold in shift at fast, WNS 7.0 ps, 2 endpoints under 8 ps (round 3)

Results
-------

Sign-off (``signoff run signoff/hcmp.toml -j 6 --record``, alone on cores 0-9 for its first items, then beside the checks below) gives SIGNOFF OPEN, 28 passed, open ``macros`` alone, the verdict of release 1.1. A first start of it, stopped after its early items, failed ``slack`` and ``electrical`` only because the pending rows for the two mended items had nothing left to cover; the rows were removed and the run started again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 24 (cb9a132)
     - Top run 25 (bdd917d)
   * - Verdict
     - SIGNOFF FAIL, 26 passed, failed ``slack`` and ``electrical``, open ``macros``
     - SIGNOFF OPEN, 28 passed, open ``macros``
   * - Setup at SS (``short``, ``long``)
     - +31.2 ps, +217.9 ps
     - +13.6 ps (``pix_bin[168]`` into lane 2), +217.9 ps
   * - Hold at FF (``short``, ``long``, ``shift``)
     - +8.6 ps, -1.1 ps, +7.2 ps
     - +8.6 ps, +3.1 ps (``pix_bin[233]`` into lane 3), +7.0 ps
   * - Pins over a slew limit
     - ``u_lane3/scan_in[0]``, 256.6 ps at SS
     - none; worst ``u_lane2/ctl_depth[1]`` at 194.2 ps against 200 ps
   * - Drop, clock slew at TT
     - 0.761%, 44.3 ps
     - 0.761%, 44.4 ps

The project's checks on lane run 11 and top run 25, run side by side after the sign-off run:

* ``make LEVEL=hcmp clock-check``: 18 passed, 0 failed; whole block at SS 498.5 ps and 64.9 ps of skew in ``short``, 518.7 ps and 92.1 ps in ``long``.
* ``make LEVEL=hcmp final-targets``: 35 passed, 0 failed (23,782 cells, utilization 52.5%, SLVT 8.8%, 11.7% with the lanes).
* ``make flat-timing``: 125 passed, 1 failed: setup at SS in ``short`` -7.6 ps on ``pix_bin[168]`` into lane 2 and ``pix_bin[232]`` into lane 3; hold +8.6 ps at FF.
* ``make switch-dcd``: 7 passed, 1 failed: 19.76 ps at SS (u_lane3 from ``clk_tdc_b``), 43.39 ps derated against 40 ps; 12.11 ps at FF.
* ``make xcheck``: 16 passed, 0 failed. ``make switch-sim``: 6 passed, 0 failed (shortest phase 0.500 ns, settled within 9.246 ns).
* ``make LEVEL=hcmp scan-sim``: 8 passed, 0 failed; ``make LEVEL=flat scan-sim``: 72 passed, 0 failed in 2,150 s (on one core).
* ``make handoff HANDOFF_JOBS=3 THREADS=1``: 280 passed, 0 failed in 1,517 s. The lane's 19 files have the checksums of top run 24's hand-off (run record "Top outline and skew: top run 24"); the top's files (``build/handoff/manifest.tsv``, file and SHA-256)::

    hcmp/hcmp.gds                            dcc00915a29e929275359dd2fff2d771181e5d1d203f2f197d44251fa8c868f1
    hcmp/hcmp.lef                            8458721a2f7b7feedae907623ca505a9a185424c349cdd890e2b5ac91c0802bd
    hcmp/hcmp.v                              01647d0e9924970e8c12138cf7c0dd3b18821aa96c6b5d62de39f0a0d77ecd5f
    hcmp/hcmp.pg.v                           1006868a8904ab3a1f68be9523e218f68c890130e7d798f2c6c032a4236e5f44
    hcmp/hcmp_SS.spef                        6c5f7d90c6dbb79cd3298b63cbb7dc87b31e824a42ef8292a3327b1a6afd006e
    hcmp/hcmp_TT.spef                        6c5f7d90c6dbb79cd3298b63cbb7dc87b31e824a42ef8292a3327b1a6afd006e
    hcmp/hcmp_FF.spef                        6c5f7d90c6dbb79cd3298b63cbb7dc87b31e824a42ef8292a3327b1a6afd006e
    hcmp/hcmp_short_SS.sdc                   4d19389709a793c79bbf8f2d66e4225c9a067c1fa7f7b3b17fd4e4b04c4e6c03
    hcmp/hcmp_short_TT.sdc                   e55939b0c4d8d9254394d93713afb1e0fe77a07433aa004de95ea881df9b82ea
    hcmp/hcmp_short_FF.sdc                   b240af0cb9b4892a3adfaeb477ef8bfd4b44796a5ef28027d330f186457fc59d
    hcmp/hcmp_long_SS.sdc                    8d7711fd9c9a812b7d867e5922de3ec82bc5e3055892fc9bc5e9d8a0dc495304
    hcmp/hcmp_long_TT.sdc                    2d9271daa57030ad7b328e8a373c8b4914a60842b8eb7f9701bf62bece96c0cb
    hcmp/hcmp_long_FF.sdc                    6b38cf63c18ff2c950aa3d74670ac3b3c25b2297dd6f7d127bae96253c61d460
    hcmp/hcmp_shift_SS.sdc                   816ec15a5fc26dd4e03b96ce161b6698a1b6db6fbb2e98ca798e6d9c6f8cfd90
    hcmp/hcmp_shift_TT.sdc                   1ba6f8b745394b0931e7c62878617f51675485a881c3d1505d9f655f7ecba00d
    hcmp/hcmp_shift_FF.sdc                   e6f4ee349919546b7768f8d43324813249b33026f661506610fe4b90fcb3241f
    hcmp/hcmp_short_SS.lib                   390c7f0b4459cfe0e7a7a7ba3dd4da67cb6d0a51ec9478b610c48760eabd3e5c
    hcmp/hcmp_short_TT.lib                   e9c157876b3cae48d23e50bd017423616d1b00c2e8d851e2850f47e2f0d66c72
    hcmp/hcmp_short_FF.lib                   971e062a8b7a62321934c20a84db7fb746c7d7f15630a6bccacbf73a8a47001b
    hcmp/hcmp_long_SS.lib                    f02be49487523a961059528d86db7b64dd9296f3563b734325982081a9f7633f
    hcmp/hcmp_long_TT.lib                    4d0e67050614182c03b1a766a81a33b4d388a586cc33132935b92c4ae398f6a3
    hcmp/hcmp_long_FF.lib                    b31102f89ca1e91de6b75a6cb32de1d643144101121dd7b21d4d9ae67e29f495
    hcmp/hcmp_shift_SS.lib                   a30755b86e136b87edbf9650745a831fc571d4f4a7f8eae1b2a1180927dedfce
    hcmp/hcmp_shift_TT.lib                   e2b8e763f880391d9a196ca94829bd17ebac87427362ee7612eed9214f00aca9
    hcmp/hcmp_shift_FF.lib                   8e828998e3907f3787c642dca31a66b2256bd295ad5388e14538ba264f042278

``make switch-sim-timed`` gave 18 passed, 0 failed in 2,823 s: shortest phase 0.481 ns at SS (``u_lane4``) and 0.492 ns at FF, 0.489 ns and 0.496 ns at the top's own multiplexer, each against 0.460 ns allowed; every multiplexer settled within 9.405 ns at SS and 9.334 ns at FF. Not run on top run 25: ``signoff run --release``, ``make switch-sim-timed-negative``.

The two steps from HB2xp67 to HB3xp67 cost their pixel inputs (``pix_bin[168]`` into lane 2 and ``pix_bin[232]`` into lane 3, both the lane's ``pix_bin[40]``) their setup: 13.6 ps at SS in sign-off, which times the lanes by their Liberty views, and -7.6 ps in flat timing, which times the lanes' netlists and reads these inputs about 21 ps worse. The endpoints that they were for were under the 8 ps margin but not failing. A probe on top run 25's database (the ECO's own timing, each corner in a session of its own) with the two cells back at HB2xp67 read +40.2 ps of setup at SS and +2.8 ps (lane 3) and +8.1 ps (lane 2) of hold at FF in ``long``.

Top run 26
----------

Commit 70336ea makes each step in the ECO's main session as well, times it at SS, and takes back a step whose outputs then keep less than half of the 40 ps setup guard. Top run 26 (the same command, from top run 24's routed database again) took back the two steps to HB3xp67::

    eco hcmp: step of hold13545 to HB3xp67_ASAP7_75t_R taken back, 13.6 ps of setup left
    eco hcmp: step of hold13528 to HB3xp67_ASAP7_75t_R taken back, 13.6 ps of setup left
    eco hcmp: edit session try 1 stopped with DRT-1231 on 1 cells, their nets are routed again too
    eco hcmp: 12 hold cells stepped, 1 buffers for slew, see build/hcmp/reports/eco_edits.txt
    eco hcmp: 13 cells placed, 30 nets routed again in 2503 s, 0 router markers
    eco hcmp: hold in long at fast, WNS 2.8 ps, 72 endpoints under 8 ps (round 3)

The routing session stopped once with DRT-1231 on the same cell as in top run 25 and routed clean on its second try; the stage took 4,234 s. Top run 26 was built in a second checkout of 70336ea with a copy of the build folder, beside top run 25's checks.

Sign-off of top run 26 (``signoff run signoff/hcmp.toml -j 6 --record``) gives SIGNOFF OPEN, 28 passed, open ``macros`` alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 25 (bdd917d)
     - Top run 26 (70336ea)
   * - Verdict
     - SIGNOFF OPEN, 28 passed, open ``macros``
     - SIGNOFF OPEN, 28 passed, open ``macros``
   * - Setup at SS (``short``, ``long``)
     - +13.6 ps, +217.9 ps
     - +28.5 ps (``pix_bin[204]`` into lane 3), +217.9 ps
   * - Hold at FF (``short``, ``long``, ``shift``)
     - +8.6 ps, +3.1 ps, +7.0 ps
     - +8.6 ps, +2.8 ps (``pix_bin[232]`` into lane 3), +6.5 ps
   * - Flat timing (``make flat-timing``)
     - 125 of 126, setup -7.6 ps at SS
     - 126 of 126, setup +6.8 ps at SS, hold +8.6 ps at FF
   * - Worst lane-input slew, drop, clock slew at TT
     - 194.2 ps, 0.761%, 44.4 ps
     - 194.2 ps, 0.761%, 44.4 ps

The project's checks on lane run 11 and top run 26, run in the second checkout beside the sign-off run:

* ``make LEVEL=hcmp clock-check``: 18 passed, 0 failed; whole block at SS 498.5 ps and 65.8 ps of skew in ``short``, 518.7 ps and 92.1 ps in ``long``.
* ``make LEVEL=hcmp final-targets``: 35 passed, 0 failed (23,782 cells, utilization 52.5%, SLVT 8.8%, 11.7% with the lanes).
* ``make switch-dcd``: 7 passed, 1 failed: 19.76 ps at SS (u_lane3 from ``clk_tdc_b``), 43.39 ps derated against 40 ps.
* ``make xcheck``: 16 passed, 0 failed. ``make switch-sim``: 6 passed, 0 failed (shortest phase 0.500 ns, settled within 9.246 ns).
* ``make LEVEL=hcmp scan-sim``: 8 passed, 0 failed; ``make LEVEL=flat scan-sim``: 72 passed, 0 failed in 2,660 s.
* ``make switch-sim-timed``: 18 passed, 0 failed in 2,955 s: shortest phase 0.482 ns at SS (``u_lane4``) and 0.492 ns at FF, 0.490 ns and 0.497 ns at the top's own multiplexer, each against 0.460 ns allowed; every multiplexer settled within 9.405 ns at SS and 9.334 ns at FF.
* ``make handoff HANDOFF_JOBS=3 THREADS=1``: 280 passed, 0 failed in 1,519 s. The lane's 19 files have the checksums of top run 24's hand-off; the top's files::

    hcmp/hcmp.gds                            2f6b957c721c8a87ee7aa83d032f131175137f587445cb32e39f0dd72c2a195b
    hcmp/hcmp.lef                            8458721a2f7b7feedae907623ca505a9a185424c349cdd890e2b5ac91c0802bd
    hcmp/hcmp.v                              e0196f9b2176cf4e36b534084aea765540027d4d19c3438057d7d6c79a4e6bc7
    hcmp/hcmp.pg.v                           a6de001899a42eca2c6f60a926a8c6329c2c6c16884f6b2a40d96246a7105632
    hcmp/hcmp_SS.spef                        7309b00467e743be7a4ae5197106725d776d14a9b6ddada8f642347b02830415
    hcmp/hcmp_TT.spef                        7309b00467e743be7a4ae5197106725d776d14a9b6ddada8f642347b02830415
    hcmp/hcmp_FF.spef                        7309b00467e743be7a4ae5197106725d776d14a9b6ddada8f642347b02830415
    hcmp/hcmp_short_SS.sdc                   c25b992b1d99b53d2931ed500a3e2d426a961425c4d73dfdcd95899644768fbb
    hcmp/hcmp_short_TT.sdc                   cd41f4a7767dc03c254802deda8b35fb32117fd58b5d929c78fc6114224b9bbd
    hcmp/hcmp_short_FF.sdc                   d0ef3431428dbbccfb69467f83931f53552589ffaed51fddb5ea696135a41ba6
    hcmp/hcmp_long_SS.sdc                    e3fb8638bd2afba071f23dcf64060300951ff6f30d18031695a4580a06081927
    hcmp/hcmp_long_TT.sdc                    7a4af7c9418532a4c94cb87159f272a303d07ed68fd04f639e911e9b45517de8
    hcmp/hcmp_long_FF.sdc                    49c2c503303a489815f6ddf4d633d3f40dd97faa04f4b82df5e960df6559bfcc
    hcmp/hcmp_shift_SS.sdc                   977e6e3242c6a337fce01de6446ae5aa5d90010b092e3f28fd919e204a721d40
    hcmp/hcmp_shift_TT.sdc                   d1b7b12a100c9dc6834005cfb3c8130b414bd383950a12f4477d4cd7ad01d6b9
    hcmp/hcmp_shift_FF.sdc                   f36dc6cb2fac14048282a37c095df1f5149bbb4ce0ec57f9d6bb70ca23500932
    hcmp/hcmp_short_SS.lib                   baa6d5cb379caf56c2e22f2841f71e97fa695b927d7a47059491d68568204db1
    hcmp/hcmp_short_TT.lib                   d90ec61e408bdd7334c70a4166162f10531a48d92136f2b6644ef9e388097d88
    hcmp/hcmp_short_FF.lib                   3f70c4d1a0ea16ce94f07537014e77e04d0126322f0e93ee47346f830a0d5b43
    hcmp/hcmp_long_SS.lib                    62332518fba16ffaf069b48077d5b563606cf41d39f0bd1d57b85f542f1e43af
    hcmp/hcmp_long_TT.lib                    d88205d0f077f9d8006945f2e30f91b6f76bd9ee767a77ddebfcb30a33638248
    hcmp/hcmp_long_FF.lib                    db475a291f2d9bf4d1844018b6fb51fff96d99b453c2e7b6a1fa04fa8137ccf4
    hcmp/hcmp_shift_SS.lib                   9df8f9455afe5e2f597ea9c47bd8061ea483b2a968e2ac45a6fa79c7c942d4f2
    hcmp/hcmp_shift_TT.lib                   c5f2987089f68a354e537e712570789776b55ec6d0894ac58579251153665020
    hcmp/hcmp_shift_FF.lib                   68dc6d11b2aa32414327fa2b2422f8a7f0cc8f2af4da61c83549e91742e6802c

Not run on top run 26: ``signoff run --release``, ``make switch-sim-timed-negative`` (8 of 8 on top run 24).

