Abutted lanes and the top's own trunk
=====================================

Top run 13 (``top_strip.rst``) missed its outline (2.56 : 1, 106,786 um2), its utilization (45.3%), whole-block insertion and skew (767.9 ps and 253.2 ps at SS), setup in ``short`` (-99.2 ps) and its 1% static drop. Lane run 9 and top run 14 rebuild the floorplan and the clock structure together, from commit c106fcf, at 8 threads. Both were built by ``make`` in ``build/hcmp_lane`` and ``build/hcmp``.

Floorplan
---------

The lanes abut and are 69.12 um wide, so that eight of them and the top's strips make about 3 : 1. Their height follows from 54% over the notched core as before. The south strip is sized by the top's 52% alone: with no channels between the lanes, that gives 58 rows (15.66 um), where top run 13 needed 60 rows for the strip's crossings and 52% gave 42. Each staging memory stands 0.24 um clear of its notch's west edge, which is now the next lane's east edge.

tapcell's own row cut left rows inside the lanes' boxes once the memories stood clear of the lanes' edges (the power grid stage then stopped with PSM-0069 on unconnected end caps beside the memories). The floorplan now removes every row that overlaps the lanes' band before taps go in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane run 8, top run 13
     - Lane run 9, top run 14
   * - lane
     - 63.072 x 185.220 um (11,682 um2)
     - 69.120 x 169.020 um (11,683 um2, goal 11,720 um2)
   * - die
     - 523.152 x 204.120 um, 2.56 : 1, 106,786 um2
     - 556.416 x 187.380 um, 2.97 : 1, 104,261 um2 (goal 104,600 um2)
   * - south strip
     - 60 rows (16.2 um), channels 2.16 um
     - 58 rows (15.66 um), lanes abutted
   * - top's own area
     - 19,340 um2
     - 16,833 um2

Clock structure
---------------

The lane's clock pin drove its switch through its port buffer and two BUFx12 of a tree that the builder gave the raw source net, about 45 ps at SS. The port buffer now takes the root buffer's master and drives the switch itself, and the switch's gates, merge and test multiplexer are SLVT (``fast_clock_entry`` in ``flow/cts/tree.tcl``).

At the top, the builder's tree from the multiplexer over the whole strip took seven levels, with up to 87 ps on one wire, and its flops spread from 453.5 to 693.4 ps. The top's TDC clock now runs in a trunk of the lanes' shape to eight taps, one over each lane's part of the strip, and the builder gives each tap a tree (``flow/cts/top.tcl``). Delay buffers ahead of the early taps bring each within 15 ps of the tap that was latest. In a trial on a lane abstract from lane run 9's global route, the unbuffered 148 um from the middle to one half of the trunk took 190 ps at global route against 55 ps for the other half, so every trunk now has a repeater halfway and the tree's wide rule (double width and spacing) on its nets.

The switches' own flops, which hang on the sources' own buffers, are moved beside the switch (121.7 ps of clock slew at TT in top run 13). The test controls are repaired again after the switch cells move, and every net of their trees with more than 16 sinks is split by position (276 buffers): the ``scan_mode`` net had reached 2.43 ns of slew and the copied clock gates' test enable 0.72 ns, since no repair looks at a net that case analysis holds.

Lane run 9
----------

Placed 49.5%; after the tree setup +32.0 ps and hold +6.2 ps, at global route after repair +14.3 ps and +5.5 ps; detailed routing 0 markers, 0 antenna violations; the ECO stage found nothing to swap. Final-targets 20 of 20 (54.1%, 3,876 um2 of cells; SLVT 12.3% of 26,196 cells). Sign-off (``signoff run signoff/hcmp_lane.toml``): 28 checks passed, setup +2.6 ps at SS in ``short`` and hold +12.0 ps, static drop 1.36% at 62.6 mW; ``record`` failed only on the setup slack and wire length, which moved more than 2% from lane run 8's row.

The worst path is the P3 loop of pixel 4 (``p3_forward_two_reg`` to ``bank_write_word[15]_reg``), launched through the balancing delay buffer of the free tree and captured behind a clock gate 84 ps earlier::

   333.99 ^ gen_pixel[4].u_hist.p3_forward_two_reg/CLK (SDFHx1_ASAP7_75t_L)
   635.76 v fanout4327/Y (BUFx4f_ASAP7_75t_SL)
  1223.63 ^ gen_pixel[4].u_hist.bank_write_word[15]_reg/D (SDFHx1_ASAP7_75t_L)
  1250.25 ^ gen_pixel[4].u_hist.bank_write_word[15]_reg/CLK (SDFHx1_ASAP7_75t_L)
     2.64   slack (MET)

.. list-table:: Lane clock from its pin, ``make LEVEL=hcmp_lane clock-check``
   :header-rows: 1

   * - Corner
     - Lane run 8 insertion / skew (ps)
     - Lane run 9 insertion / skew (ps)
   * - SS
     - 442.8 / 42.3
     - 353.6 / 46.9
   * - TT
     -
     - 271.1 / 36.3
   * - FF
     -
     - 225.5 / 30.4

The lane's view puts its mean flop latency from ``clk_tdc_a`` at 316.5 ps at SS (295.9 to 342.7 ps), against 404.3 ps in lane run 8.

Top run 14
----------

A trial (t4) first built the top to global route on a lane abstract written from lane run 9's global route: the 58-row strip routed globally without overflow in its first pass, which settled the strip's height, and it showed the 190 ps trunk wire above. Top run 14 then used lane run 9's final views.

Placement and the tree: the taps arrived at 354.8 to 418.8 ps before balancing and at 407.1 to 423.8 ps after 11 delay buffers (placement estimate, SS). The lanes' mean flop latency was 440.3 ps from the top's clock pin, and one delay buffer at the multiplexer put the top's flops at 432.8 ps. After the tree setup was -59.8 ps, +23.4 ps after repair; the hold session at the fast corner put in 1,159 hold buffers in ``short``. Global route ended without overflow (M2 28.7%, M7 0.80% of capacity), at +18.6 ps of setup after repair.

Detailed routing ended with 0 markers and 0 antenna violations. Its first attempt was stopped by the kernel's out-of-memory killer 25 minutes in, while other simulations filled the memory; the second took 4,467 s. Extracted, setup fell to -147.9 ps at SS in ``short``, on the read chain from staging memory 0 to the coder (launched by the memory at 470 ps, captured at 340.7 ps with the early derate):

::

   470.11 ^ g_stage[0].u_write.u_ram.u_ram/clk (fakeram_256x64)
   709.91 ^ g_stage[0].u_write.u_ram.u_ram/rd_out[44] (fakeram_256x64)
  1083.34 ^ _14621_/Y (AO21x1_ASAP7_75t_R)
  1301.86 ^ _15061_/Y (AO21x1_ASAP7_75t_SL)
  1423.86 ^ u_coder.word[44]_reg/D (SDFHx2_ASAP7_75t_R)
   -71.04   slack (VIOLATED)   (after the slew swaps)

The ECO stage now also swaps the cells of paths with less than 15 ps of setup slack to SLVT (``ECO_SETUP_ROUNDS``, ``ECO_SETUP_MARGIN`` in ``flow/levels/hcmp.mk``). On top run 14 it swapped 11 drivers for slew and 448 cells in two rounds, with no change to the wires: setup -71.0 to +18.2 ps at SS in the flow's estimate. Three pins stay over their slew limit, since their drivers are SLVT already: the top's own scan inputs ``scan_in[32]`` and ``scan_in[35]`` reach the first flops of their chains 408 um and 308 um away from a BUFx4 (701 ps and 487 ps against 320 ps), and one pin of the read chain (328 ps). Case analysis holds the scan inputs low in every functional mode, so no repair saw these nets, as with the test controls above.

Settings edits and stamps: the ECO settings were added to ``flow/levels/hcmp.mk``, which every top stage hashes, so a plain ``make`` began the top again from its floorplan. That run was stopped at the tree, and the stamps of the tree, global route and detailed route stages were written again for the unchanged databases. A lane make at 4 threads, whose stamps hold the thread count, likewise redid the lane's scan and placement; the lane's routed databases were kept (checksums unchanged) and its tree stamp was written again. The floorplan and placement of both levels in ``build/`` are therefore the reruns, at 8 threads, of the ones that the routed databases came from; a rerun of the lane's tree from its replayed placement gave the same slack to the tenth of a ps but not the same bytes.

Final-targets on top run 14 after the ECO: 35 of 35, utilization 51.2% of the top's own area (3,003 um2 of cells and 5,618 um2 of memories over 16,833 um2; target 52% within one point), outline 556.416 x 187.380 um (2.97 : 1), channels 0 um, SLVT 10.1% of the top's own cells and 12.1% with its lanes.

Sign-off of top run 14
----------------------

``signoff run signoff/hcmp.toml`` on top run 14 after the ECO (commit 670bd44): 22 checks passed. ``ir`` and ``goals`` failed only because their pending rows had nothing left to excuse (the rows were removed), and ``levels`` because it reads the lane's last full run, which had failed ``record``. Open: ``slack``, ``clocks``, ``electrical``, ``macros`` (the tool's bounding-box overlap) and ``record``.

.. list-table:: Top, run 13 against run 14
   :header-rows: 1

   * - Figure
     - Top run 13
     - Top run 14
   * - setup at SS, ``short``
     - -99.2 ps, 577 endpoints
     - met in every mode and corner (+18.2 ps in the flow's estimate)
   * - hold at FF
     - -4.1 ps, 1 endpoint
     - -0.5 ps, 1 endpoint (``u_coder.word[28]_reg`` to ``u_coder.next_plane[156]_reg``)
   * - output hold in ``shift``
     - -100.9 ps at SS, 69 of 169 ports
     - -39.6 ps at SS, -49.3 ps at FF, 47 to 69 of 169 ports (``irq``)
   * - slew
     - 133 pins, up to 2.43 ns
     - 3 pins, up to 701 ps (the top's own scan inputs)
   * - clock slew at TT
     - 121.7 ps, 26 pins
     - 60.4 ps, 3 pins
   * - static drop, VDD / VSS
     - 1.28% / 1.09%
     - 0.78% / 0.75% (M7 straps at a pitch of 5.4 um, 549.1 mW)
   * - whole-block insertion and skew at SS, ``short``
     - 767.9 ps, 253.2 ps
     - 504.0 ps, 75.2 ps
   * - whole-block insertion and skew at TT and FF, ``short``
     -
     - 396.1 ps and 68.6 ps; 337.7 ps and 63.6 ps
   * - flat timing
     - 109 passed, 8 failed
     - 110 passed, 7 failed
   * - die
     - 106,786 um2, 2.56 : 1
     - 104,261 um2, 2.97 : 1

The static drop was judged from the top's M7 pins as ideal sources. With M7 straps of 0.544 um at a pitch of 10.8 um (run 13) the worst point lay inside lane 0, at 1.28%. At 5.4 um they take 26% of M7, whose signals use 0.8% of it, and the drop is 0.78%.

In ``shift`` every tree runs on ``scan_clk``. The ``clk_rd`` and ``hclk`` trees reach their flops at about 134 ps at SS and the TDC tree at about 420 ps (flow's final report of ``shift``: 133.6 to 426.5 ps), and the port budgets count from the mean over all of the top's registers, so outputs launched from the early trees (``irq``, ``rd_data`` among them) miss hold against the tester's strobe. The one hold path at FF (0.5 ps) lies inside the coder between two of its registers and was made faster by the ECO's swaps. The clock slew lies on three coder flops behind an LVT ICGx3 copy of a clock gate.

Not checked on lane run 9 and top run 14: the flat scan shift simulation, the untimed and timed clock-switch simulations, and ``make signoff`` as one run.

Top run 15
----------

Top run 15 takes the causes of top run 14's misses in hand, with the flow of commit 86d1dd1, built at 8 threads in a separate build folder from the same lane views:

* The top's scan inputs join the test controls in the tree stage's second repair, with case analysis lifted, so their long nets get buffers.
* The clock gate copies take SLVT ICGx3.
* After the TDC match, delay buffers go in at the ``clk_rd`` and ``hclk`` multiplexers until those trees' flops arrive within 15 ps of the TDC flops at SS (12 and 11 buffers: 438.5 ps and 440.4 ps against 441.8 ps), so that in ``shift`` the port budgets, which count from the mean over all registers, no longer meet registers 290 ps early.
* Hold keeps 15 ps (5 ps in run 14), which put 3,188 hold buffers into ``short`` at the fast corner after the tree (1,159 in run 14).
* The ECO swaps paths with less than 30 ps of setup slack (15 ps in run 14): two rounds, 839 cells, setup +22.9 ps at SS in the flow's estimate, and 15 slew violations to none.

Global route ended without overflow and at -88.6 ps of setup after repair, on the same read chain as run 14; detailed routing took 4,252 s, five rounds, 0 markers. Final-targets 35 of 35: utilization 52.6% of the top's own area (3,242 um2 of cells), 2.97 : 1, SLVT 11.1% of the top's own cells and 12.2% with its lanes.

Sign-off of top run 15: ``signoff run signoff/hcmp.toml`` passed 25 checks, among them ``drc``, ``lvs``, ``ir`` (0.78% and 0.75%), ``levels`` (on the lane's SIGNOFF PASS) and ``goals``. ``clocks`` and ``electrical`` failed only on pending rows that had nothing left to excuse, which were removed. Open: ``slack``, ``macros`` (the tool's bounding-box overlap) and ``record``. The one slack miss is input hold in ``shift`` on AHB inputs into ``u_regs``::

   -0.0108 haddr[8]  u_regs.data_address[6]_reg   (FF)
   -0.0107 haddr[9]  u_regs.data_address[7]_reg   (FF)
   -0.0101 hready    u_regs.data_write_reg        (FF)
   -0.0018 haddr[9]  u_regs.data_address[7]_reg   (SS)

With the ``hclk`` tree aligned to the TDC tree its registers capture about 300 ps later than in run 14, and the ``shift`` hold sessions leave the functional inputs to the main mode (``flow/cts/hold.tcl``), so these paths were never repaired in ``shift``. Flat timing passes them.

.. list-table:: Top, run 14 against run 15
   :header-rows: 1

   * - Figure
     - Top run 14
     - Top run 15
   * - setup
     - met (after 448 swaps)
     - met (after 839 swaps)
   * - hold at FF in ``short`` and ``long``
     - -0.5 ps, 1 endpoint
     - met
   * - output hold in ``shift``
     - -39.6 ps at SS, -49.3 ps at FF, 47 to 69 ports
     - met
   * - input hold in ``shift``
     - met
     - -1.8 ps at SS, -10.8 ps at FF, 4 to 6 endpoints
   * - slew
     - 3 pins, up to 701 ps
     - none
   * - clock slew at TT
     - 60.4 ps, 3 pins
     - met
   * - whole-block insertion and skew at SS, ``short``
     - 504.0 ps, 75.2 ps
     - 522.9 ps, 79.7 ps
   * - whole-block insertion and skew at FF, ``short``
     - 337.7 ps, 63.6 ps
     - 347.5 ps, 59.1 ps
   * - flat timing
     - 110 passed, 7 failed
     - 117 passed, 0 failed
   * - utilization of the top's own area
     - 51.2%
     - 52.6%

Lane run 9 with its renewed record gave SIGNOFF PASS (29 checks) in a full ``signoff run signoff/hcmp_lane.toml``.
