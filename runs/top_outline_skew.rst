Top outline and skew: top run 24
================================

Top run 23 (commit ed8d274, on lane run 11) missed three targets at the top: its die was 105,012 um2 against the goal of at most 104,600 um2, the whole block's clock skew was 108.3 ps at SS in ``long`` against 100 ps, and its hold at FF was +2.5 ps. Top run 24 (commit cb9a132) keeps lane run 11, which is signed off, and changes only the top's floorplan and tree stage. Every run here is ``make LEVEL=hcmp THREADS=8 CORES=7-14 finish`` unless it says otherwise.

Die area
--------

Both floorplans size their outlines from the synthesized cells at the utilization targets, and the mended RTL of ed8d274 made the lane 0.54 um and the top's strip 0.81 um higher than at release 1.1. The lane cannot go lower than release 1.1's 169.02 um, since its two columns of banks need 2.0 um between banks (2.09 um at 169.02 um, 2.00 um at 168.75 um). With the lane at 169.02 um the top's strip would have to lose a row as well, which puts the top at about 53.1%, outside its band of 51 to 53%.

The width had room instead. The top's core edge stood four 0.432 um grid steps (1.728 um) inside the die, because at 0.216 um pdngen left an M6 channel beside lane 0's staging memory that it could not repair (PDN-0179). At one grid step (0.432 um) the power grid builds without a warning, the lanes stay on the top's tracks, and the die is 553.824 x 188.730 um, 104,523 um2, with the top's own area unchanged (17,281 um2). The lane keeps lane run 11's layout and sign-off.

Skew
----

In top run 23 the lanes' flops spread from 453.3 to 510.8 ps at SS in ``long``, and the top's own flops from 402.5 to 484.1 ps. The earliest were the flops behind a few leaves that the tree builder had put a level higher than the rest of their tap's tree::

    u_seq.exposure[12]_reg     clkbuf_1_0__f_top_tdc_tap_5_net_regs   402.5 ps
    u_coder.emit_plane[*]      u_coder.inferred_gate_22_clone_21       405.3 ps
    u_queue.memory[*]          u_queue.inferred_gate_4                 418.2 ps

In the tree stage's placement estimate those leaves were 26 ps before the mean of the top's TDC flops (262.5 against 289.4 ps in ``long``). The tree stage now gives each leaf whose flops arrive more than 20 ps (``LEAF_EARLY``) before that mean a delay buffer at its input, the mean being taken once before any delay, so that it and the pixel inputs' budgets, which count from it, hardly move. In top run 24 two leaves took one each, and the earliest leaf is 8 ps before the mean (282.1 against 290.1 ps).

Tries that were stopped
-----------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Change beside the die and the leaves
     - Result
   * - first try (checkout)
     - the lane trunks' first two levels as INVx13 inverters, to cancel the buffers' duty-cycle distortion; leaf delays at 10 ps with the mean taken again each round (86 buffers in four rounds); the top's root delayed to the nearest buffer of its target
     - stopped at global route: 576 pixel inputs under the 15 ps hold margin at FF, 87 left at -6.9 ps after the ladder of hold cells
   * - second try (checkout)
     - the same, with the root matched as before
     - stopped in detailed routing: 79 pixel inputs left at -6.5 ps, last global route -43.9 ps (TNS -6,934 ps) at SS
   * - scratch try (cores 0-6)
     - buffers in the trunks, leaf delays at 10 ps as in the first try
     - stopped in detailed routing: 72 pixel inputs left at -3.1 ps, last global route -91.0 ps (TNS -810.4 ps)
   * - top run 24
     - buffers in the trunks, leaf delays at 20 ps from a fixed mean
     - 444 pixel inputs held by the ladder, 0 left; last global route -90.6 ps (TNS -326.9 ps), against -89.7 ps (TNS -187.9 ps) in top run 23

The inverters cost the pixel inputs their hold. In the tree stage's estimate at FF, lane 6's clock pin arrived at 126.8 ps behind the inverters against 116.7 ps behind buffers, while at SS the lanes' flops were at 436.0 against 437.6 ps, so the top's flops, matched at SS, launched the pixel inputs relatively earlier at FF. The inverters' input (7.4 fF against 2.3 fF) loaded the port buffer's net with 45.4 fF instead of 32.5 fF, and the first inverter's input slew was 78.6 ps against 47.0 ps. The tree stage's hold repair then put two HB4xp67 cells on many pixel inputs (``pix_bin[433]`` arrived at 1,392 ps at SS, -153.6 ps at the start of global route), setup repair sped them up again, and the hold ladder at global route could not restore them. The scratch try shows that the leaf delays with a moving mean also cost the pixel inputs hold, by less. That cause was not traced. The clock trees' duty-cycle distortion therefore stays as it was.

Results
-------

Top run 24 routed with 0 router markers (detailed route in 4,230 s beside other runs). Its ECO swapped 549 cells of failing setup paths to SLVT (-68.9 to +32.3 ps at SS) and 147 cells to RVT for hold, and left two things that flavour swaps cannot reach::

    eco hcmp: wire11912 (BUFx4f_ASAP7_75t_SL) drives a net over its limit and has no faster flavour
    eco hcmp: hold in long at fast, WNS -1.1 ps, 78 endpoints under 8 ps (round 2)

Sign-off (``signoff run signoff/hcmp.toml -j 6 --record``) reads the same::

    FAIL  slack        71 of 72 items passed
            fail hold/long/FF: -0.001087 ns (at least 0), pix_bin[197] to u_lane3/pix_bin[5]; 6 of 9670 endpoints miss, by 0.002997 ns in all
    FAIL  electrical   10 of 19 items passed
            fail slew/short/SS: 1 pins over; worst u_lane3/scan_in[0] 0.2566 ns (at most 0.2)
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL hcmp (not signed off): 26 passed; failed: slack, electrical; open: macros

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 23 (ed8d274)
     - Top run 24 (cb9a132)
   * - Verdict
     - SIGNOFF FAIL, 27 passed, failed ``goals``, open ``macros``
     - SIGNOFF FAIL, 26 passed, failed ``slack`` and ``electrical``, open ``macros``
   * - Die
     - 556.416 x 188.730 um, 105,012 um2
     - 553.824 x 188.730 um, 104,523 um2
   * - Setup at SS (``short``, ``long``)
     - +31.3 ps, +211.3 ps
     - +31.2 ps, +217.9 ps
   * - Hold at FF (``short``, ``long``)
     - +8.3 ps, +2.5 ps
     - +8.6 ps, -1.1 ps
   * - Pins over a slew limit
     - none
     - ``u_lane3/scan_in[0]``, 256.6 ps at SS against 200 ps
   * - Whole-block skew at SS (``make LEVEL=hcmp clock-check``)
     - 92.7 ps (``short``), 108.3 ps (``long``), 17 of 18
     - 64.4 ps (``short``), 91.6 ps (``long``), 18 of 18
   * - Duty-cycle distortion at SS (``make switch-dcd``)
     - 18.87 ps, 41.7 ps derated
     - 19.73 ps, 43.33 ps derated
   * - Cells placed, utilization
     - 23,930, 52.6%
     - 23,781, 52.5%
   * - Drop, clock slew at TT
     - 0.761%, 43.1 ps
     - 0.761%, 44.3 ps

The earliest of the top's flops in ``long`` is now ``u_coder.line_budget[9]`` at 426.9 ps, against 402.5 ps, and the latest lane flop is at 518.5 ps.

The six hold misses are pixel inputs of lane 3, whose clock is the latest of the eight in ``long``, behind RVT HB1xp67 hold cells that the global route's ladder had not stepped, because ``short`` is the mode that it repairs. The slew miss is the scan input of lane 3, which the top drives from a port buffer at x = 105.6 um through an SLVT BUFx4f at x = 203.5 um, 70 um short of the lane pin. Both need cells that move, so a routed ECO was written and tried on a copy of the database: it stepped 14 hold cells one rung up the ladder, put a copy of the BUFx4f halfway to the lane pin, locked every other cell, and routed the changed nets again. Its detailed route began at 394 markers and stopped in its second iteration with ``[ERROR DRT-1231] Pin u_seq.lane_counts\[30\]_reg/SE does not have access point``, on a cell that it had not changed. A second try with that cell's nets taken off as well routed with 0 markers in 5,401 s at 8 threads; the ECO stage now does this (run record "Top ECO: top runs 25 and 26").

``make switch-sim-timed`` on these layouts gave 18 passed, 0 failed in 3,409 s: the shortest phase was 0.484 ns at SS (``u_lane0``) and 0.492 ns at FF, at the top's own multiplexer 0.489 ns and 0.500 ns, each against 0.460 ns allowed (0.500 ns less the 40 ps budget), and every multiplexer settled within 9.405 ns at SS and 9.334 ns at FF. ``make switch-sim-timed-negative`` gave 8 passed, 0 failed in 2,486 s.

Not run on top run 24: ``signoff run --release``. The project's checks on these layouts are in the run table.

Hand-off
--------

``make handoff HANDOFF_JOBS=3 THREADS=1`` on lane run 11 and top run 24 gave 280 passed, 0 failed in 1,814 s. Its manifest (``build/handoff/manifest.tsv``, file and SHA-256)::

    hcmp_lane/hcmp_lane.gds                  cba9148371ee16228b0c03a5493626c019c2e0dc8ad531c7820b8c468d15f5df
    hcmp_lane/hcmp_lane.lef                  121ca97c73055765663603d7a85e745021a1230ec1e44c00ce092611d7af5958
    hcmp_lane/hcmp_lane.v                    58f0fefd22f02cb0726732598ac94521d1ad21e79eebb7f9c5f6f4eba2a9e60b
    hcmp_lane/hcmp_lane.pg.v                 7a847685c53014876402e553fbefac9bd73546c5b0df234fb78a136d7940b444
    hcmp_lane/hcmp_lane_SS.spef              fdc5c85aa4fd38deb50779342969cab6c0c48eb1e3aa2810aecd300d440d648d
    hcmp_lane/hcmp_lane_TT.spef              fdc5c85aa4fd38deb50779342969cab6c0c48eb1e3aa2810aecd300d440d648d
    hcmp_lane/hcmp_lane_FF.spef              fdc5c85aa4fd38deb50779342969cab6c0c48eb1e3aa2810aecd300d440d648d
    hcmp_lane/hcmp_lane_short_SS.sdc         d5743508b51f1416f3c0659a689eac7e89bdc72103f84b1201a234da0a790165
    hcmp_lane/hcmp_lane_short_TT.sdc         f1400a6387f8d6e22d8109c2fb22cca842a28b2c8b04659321b8b47b1e2062c7
    hcmp_lane/hcmp_lane_short_FF.sdc         ba64da5be6397fe5bf3c27c8bbeab7c4247d80bd547a06fbaa7d6491159ba1ab
    hcmp_lane/hcmp_lane_long_SS.sdc          58e35414a0933e9894d50ef32d62693c33591df595ae869449632459f12b7e0e
    hcmp_lane/hcmp_lane_long_TT.sdc          ff15d06eb9bfb05a3a53840d461b06613e181779134ef7567b4ae3cfc0b035a3
    hcmp_lane/hcmp_lane_long_FF.sdc          fa597f54e7264f901232a33af5698ec634f2afea9177ba38fe313400c0aee296
    hcmp_lane/hcmp_lane_shift_SS.sdc         fcd2bcd86360193fbd28a2fc4af22710a8aa35bc7e5a411be0ddf7141a2dc63a
    hcmp_lane/hcmp_lane_shift_TT.sdc         f787d7ce3c8497ce8db74d9dc15a50fc5ae8150d29921f656c5b4d48a368239b
    hcmp_lane/hcmp_lane_shift_FF.sdc         d592c18257bc6359a8ac922194799a6acb93b1ce1fea8e3a5744a1395893593a
    hcmp/hcmp.gds                            b056eadb272572251b67897c8fd4ceb20dcb05956969574ed2237fae7328abe8
    hcmp/hcmp.lef                            8458721a2f7b7feedae907623ca505a9a185424c349cdd890e2b5ac91c0802bd
    hcmp/hcmp.v                              53eac893a16222090f459880d7c2c747bb41f6f8bae616976e8b12cbaeac661f
    hcmp/hcmp.pg.v                           80730a5080d66f48d5ce00f0c9a72c9b2848ea13f4f7a2f6da10926a75dca7a9
    hcmp/hcmp_SS.spef                        9b40394a249c9046d4d7a5fc10fe13eb877d764c214c1ab7ea8906abfaa4113f
    hcmp/hcmp_TT.spef                        9b40394a249c9046d4d7a5fc10fe13eb877d764c214c1ab7ea8906abfaa4113f
    hcmp/hcmp_FF.spef                        9b40394a249c9046d4d7a5fc10fe13eb877d764c214c1ab7ea8906abfaa4113f
    hcmp/hcmp_short_SS.sdc                   67ccdb5f34db8c9dd62b872938b4e9a2288077cba5f5900618dbb00ac6872738
    hcmp/hcmp_short_TT.sdc                   085205bc9f01cd20acde32ec4a0f000f885371b7759ca29a2253e26e1b75506f
    hcmp/hcmp_short_FF.sdc                   f6460bd67ce7f18e6438cdbe387929025a8d8a1e983ba01193517f0225078cb8
    hcmp/hcmp_long_SS.sdc                    5dd003f1d8f1101d32e9c82b38b8b532580eb99e756511c9d9778891e85cc527
    hcmp/hcmp_long_TT.sdc                    e181ff762f95b05f40f3ab1190eaa94e9eb6bcbc70d0d84396b520c5700e2ef3
    hcmp/hcmp_long_FF.sdc                    96b497136b8a913e9991ac3c29a989580b2429dd2f9bba2187c174fef8b41e48
    hcmp/hcmp_shift_SS.sdc                   53d4bf8d18622e32b3fef807a95c5e1e14fa7c64fb36ffb165c7c73577d85ec4
    hcmp/hcmp_shift_TT.sdc                   14d12c8000418a801d667b5cf5f31edf0f89d2f2f9aa14de0e3a12c98e2444f5
    hcmp/hcmp_shift_FF.sdc                   6097c9ad9b266abf184083f9ba918266f845c3b52e0f87acb7ee9cfe8291f0cf
    hcmp_lane/hcmp_lane_SS.lib               7c0fcd8993faedca5c57c2f6e2cc696f822309db99143f71d81f5d320ca713d3
    hcmp_lane/hcmp_lane_TT.lib               babd3570ae3d3dfd56a8afd06a60a76572296d7c5e1e7e7e6b10d33f69fe8219
    hcmp_lane/hcmp_lane_FF.lib               3ca196dc82563f5a5faa1480e6c9f1c7260775a520db281fe8705e4824beaf4d
    hcmp/hcmp_short_SS.lib                   2ab49de8f57f41d203f36b46184fb009cd22d4312edc0b27a5158c2469950b66
    hcmp/hcmp_short_TT.lib                   b1b4739f3153891b3185c3374e98cc9a336870669ad20473bff66a3639981ec9
    hcmp/hcmp_short_FF.lib                   f900fe958d7608a1ca8771249049082b5118d095b52df8595df66294ab7df40c
    hcmp/hcmp_long_SS.lib                    0561b8dbb348e6011619ab4de56df7aca130bf65ba4d312adf5ecb7590bfceab
    hcmp/hcmp_long_TT.lib                    80891ce4abcb5d45af2813185115306c269f363ca3f9df051b1256fb7fdadb25
    hcmp/hcmp_long_FF.lib                    d2bf55c457affd2f6e4b371c8d4807d571089f0f941a9d26a86624d90fc80e59
    hcmp/hcmp_shift_SS.lib                   f3c5c3cb90bfbc9e3a5c531ccddf266680dae9260f31e2832a52c918e5039c8a
    hcmp/hcmp_shift_TT.lib                   164037192b2e2ab3dbb1ced55829f41836f0848b033b210ad9aef772056c6c3d
    hcmp/hcmp_shift_FF.lib                   01748f1b9ad2f9f752d5d59f1efebe51139fc190a817f904a49c2f827a3525b4
