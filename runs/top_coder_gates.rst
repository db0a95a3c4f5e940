The coder's clock gates: a scratch run from top run 20's placement
==================================================================

Top run 20 failed sign-off on two items, both in the coder's clock gates ("Placement repeats"): ``electrical`` on the enable net of the copies of one gate (``net9901``, 79 sinks, 333.2 ps at SS against 320 ps) and ``clocks`` on 9 clock pins at 70.4 ps at TT against 60 ps. This record covers a scratch run of the top's later stages that splits the wide nets, its sign-off, the cause of the clock slew, and the change to the top's tree stage that both lead to.

The scratch run
---------------

The top's stages after placement, from top run 20's placement (``5_place.odb`` ``0844f599``) on lane run 10's views as ``flow/views/write.tcl`` now writes them (sorted), with ``set_max_fanout 64`` before the tree stage's repair in ``flow/cts/top.tcl``, as in the lane: ``make LEVEL=hcmp THREADS=8 finish`` in a scratch folder, then ``signoff run signoff/hcmp.toml -j 6`` on its layout, with no other run beside the sign-off run (3,186 s).

.. list-table::
   :header-rows: 1

   * - Item
     - Scratch run
     - Top run 20
   * - ``electrical``
     - passed, 19 of 19 (the flow's ECO: 0 slew and capacitance violations after routing)
     - failed, 7 pins at SS up to 333.2 ps
   * - ``clocks``
     - failed, 18 of 21: 9 of 3,815 clock pins at 67.6 ps at TT (``u_coder.emit_left[8]_reg/CLK``)
     - failed, the same 9 pins at 70.4 ps
   * - ``slack``
     - passed, 72 of 72: setup +31.4 ps at SS, hold +8.1 ps at FF
     - passed: setup +30.7 ps, hold +9.5 ps
   * - ``macros``
     - open, the tool's fault (``tool:`` row)
     - the same
   * - ``levels``, ``record``
     - failed, since the scratch folder held no sign-off run of the lane and the record holds top run 20's figures (the power figure of 47.9 mW leaves out the lanes' 501.1 mW for that reason)
     - passed

The flow's final report had read setup -2.5 ps in ``short`` on this layout, on a path from ``u_lane1/st_ready`` to ``u_seq.state[2]_reg``. That report times both corners in one session, and its capture clock, the generated ``clk_tdc``, carries latency from the fast corner there; sign-off, one corner at a time, reads +31.4 ps, as the ECO did.

The clock slew
--------------

The 9 pins are every flop of one gate, ``u_coder.inferred_gate_28`` (an SLVT ICGx3, 9 sinks, 17 fF). Read in OpenSTA at TT on the scratch layout with sign-off's parasitics, the gate's own output has 46.2 ps of slew and its flops 65.3 to 67.6 ps. The tree stage moves a gate among its flops only when it splits the gate into copies, which it does above 16 flops (``GATE_FLOPS``). This gate has 9, so it stayed where the placer put it, 57.6 um from the middle of its flops, whose own spread is 7.6 um. Every other gate of the top stands 3.5 um or less from the middle of its flops. The next worst pins, 55.8 to 59.0 ps, are those of ``u_coder.inferred_gate_20_clone_1`` (16 flops over 27.9 um).

The change
----------

``flow/cts/top.tcl`` (commit of this record) now:

* splits every net of more than 64 sinks before the tree stage's repair (``set_max_fanout 64``), as the scratch run did;
* moves every gate among its flops, also one that keeps a single group;
* makes each gate an SLVT ICGx4 in place of an SLVT ICGx3, for the 1 ps left at 16 flops.

The layout that this change gives is top run 21. It is built from top run 20's placement, since the change is in the tree stage alone, and it has not been judged by sign-off when this record was written.

Top run 21
----------

Top run 21 is the flow of commit 1f62110, built by ``make LEVEL=hcmp THREADS=8 finish`` from top run 20's placement on lane run 10's sorted views, in a scratch folder, and at the same time in a second scratch folder on other cores (``CORES=0-7`` and ``CORES=8-14``). Both gave the same files at every stage:

.. list-table::
   :header-rows: 1

   * - File
     - Both builds
   * - ``6_1_cts.odb``, ``6_2_groute.odb``, ``6_3_route.odb``, ``6_4_eco.odb``
     - ``48c771db``, ``e6012389``, ``2d05e529``, ``1cdd162a``
   * - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - ``f0bc8454``, ``256545dc``, ``c022afcc``
   * - ``6_final.gds``, time stamps left out (``scripts/digest/gds_digest.py``)
     - ``dfe09eae025963573f4ae40a546dbb19``

It was judged by ``signoff run signoff/hcmp.toml -j 6`` in the checkout, where lane run 10 and its sign-off run stand, with no other run beside it. The verdict is SIGNOFF FAIL, and top run 21 does not replace top run 20 in the README:

* ``slack``: setup -9.4 ps at SS in ``short`` (``pix_bin[427]`` into ``u_lane6/pix_bin[43]``), 243 of 9,223 endpoints missing, 947.1 ps in all. Every other timing item passed.
* ``electrical``: 10 pins over at FF, worst 330.7 ps against 320 ps, all on one coder net (``net9992``, 42 sinks behind a BUFx8), which the split at 64 sinks does not reach.

``clocks`` passed (21 of 21): moving ``u_coder.inferred_gate_28`` among its flops mended the clock slew. Read in OpenSTA at TT with sign-off's parasitics, no flop's clock pin of top run 21 is over 50 ps (67.6 ps in the scratch run). The items passed as well: lock, size, structure, design, equiv, placement, grid, bench, parasitics, crossings, corners, routing, power, lvs, ir, coverage, exceptions, constrained, sdc, rtl and gatesim; ``macros`` stayed open on the tool's row. So did ``mutants``, ``drc``, ``levels`` and ``goals`` once the run ended (2,491 s): 26 passed; failed ``slack`` and ``electrical``; open ``macros``; hold +8.5 ps at FF. The run wrote its figures into ``runs/signoff.csv``, and that file was restored to top run 20's rows, since top run 21 does not replace it. The project's checks (clock-check, flat timing, final-targets, xcheck, the untimed switch simulation and the top's scan shift) were started after it and are not recorded here.

The setup misses are all pixel inputs. Counting the buffers between each of the 640 pixel pins of the lanes and its port, top run 20 and the scratch run above have 1,150 and no hold cell among them, and top run 21 has 1,473, 321 of them HB4xp67 hold cells of about 108 ps at SS. The flow's hold session at global route put them in: the setup slack at FF fell from 183.3 ps to 140.2 ps in it (160.0 ps unchanged in the scratch run), and the last global route read setup -131.4 ps with 17.7 ns in all, against -90.8 ps and 0.4 ns in the scratch run. The pixel inputs' budget counts from the mean clock arrival of the top's flops (``at_mean_arrival`` in the functional constraints), which the tree stage now gives 1.7 ps sooner at SS (439.4 ps against 441.1 ps), having moved and resized the gates. The pixel inputs' hold sits within a few ps of the repair's margin, so that shift was enough to tip 321 of them into the repair, whose smallest cell costs them more setup than they have. This is the reading of the counts above, not a tested cause.

The next run has to hold the pixel inputs clear of that repair (a hold cell finer than HB4xp67, or a margin that does not turn on a ps of mean arrival) and split the coder's enable nets by their spread rather than their count.
