Staging memory trial
====================

The staging memory ``fakeram_256x64`` is 16.72 um wide and 42.0 um high. ASAP7 allows a macro to be mirrored or turned by 180 degrees but not by 90, so the memory must stand upright, and it does not fit the 22 um south strip of the design plan. This trial tested the proposed fix, a notch in the south-west corner of every lane in which the lane's staging memory stands, with its lower part in the top's south strip. It was run before any real netlist existed, on small generated netlists. Its scripts (``flow/trial/``) and the targets ``make trial`` and ``make trial-notch`` were removed once the floorplan was settled, since the repository holds only the full-size design; they can still be run from a checkout of commit 32eb9f0.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Content
   * - Notched lane
     - 63.072 x 162.27 um outline as a polygon die, with a notch 21.06 um wide and 31.05 um high, the eight banks, a buffer on every lane port, taps, pins and the lane's grid (M1 and M2 rails, M5 and M6 straps)
   * - Lane abstract
     - ``write_abstract_lef -bloat_occupied_layers`` on the notched lane
   * - Notched top
     - Two lane abstracts 65.664 um apart, one memory mirrored in the east lane's notch with its pins facing east, 140 flops that drive or take its signal pins in the strip, the top's grid, global and detailed routing on M2 to M7
   * - Notch width
     - The notched top again with notches of 18.04, 19.01 and 24.03 um (``make trial-notch TRIAL_NOTCH_SITES=334``, 352 and 445)
   * - Memory pair
     - A plain 63.072 x 152.01 um lane over two upright ``fakeram7_128x64`` (16.72 x 21.6 um), 8.56 um apart with their pins facing each other, in a 23.76 um south strip
   * - Sign-off
     - ``signoff run --only placement,macros`` on each routed trial top

Notched lane
------------

The polygon outline works. Rows are cut at the notch, taps and end caps follow the cut rows, and the grid stays out of the notch::

   == trial lane: 597 rows, 0 in the notch, 1519 taps and end caps
   == trial lane: 0 supply shapes in the notch

The first run used the outline as the core as well. The rails that lay on the outline then lost their vias, and the grid check failed::

   [WARNING PSM-0038] Unconnected shape on net VDD at (21.060um, 0.261um) - (63.072um, 0.279um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

With the core two rows and four sites inside the outline, both nets passed ``check_power_grid``.

The abstract does not keep the notch. In polygon mode the floorplan puts an obstruction over the notch on every layer, and ``-bloat_occupied_layers`` writes one rectangle over the bounding box for every layer that holds any shape, so the abstract closes the notch and blocks M7 to M9 over the whole lane::

   == trial abstract: SIZE 63.072 BY 162.27, OBS on 20 layers (LVTN ... M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad)
   == trial abstract: OBS RECT  0 0 62.856 162.27 ;

The trial rewrites the obstructions as the two rectangles of the notched outline, on M6 and below, before the top reads the abstract.

Notched top
-----------

``place_macro`` refuses the memory inside the lane's bounding box and places it only with ``-allow_overlap``. The legalizer's ``check_placement`` then passes, because it checks standard cells only::

   [ERROR MPL-0041] Couldn't place u_stage_ram. Found overlap with other macros: u_lane1.
   == trial top notch: check_placement passed

The memory's supply pins reached the grid through the stacked vias from M7, and all 140 signal pins routed without a violation at every notch width. With a gap of 4.3 um or more beside the memory, the 93 pins that lie inside the notch come down on M3 in the gap. Narrower gaps push the wires onto M5 and M7 over the memory, which the top owns there.

.. list-table:: Wire inside the notch, above the strip (um)
   :header-rows: 1

   * - Notch
     - Gap
     - M3 in the gap
     - M5 in the gap
     - M7 in the gap
     - M5 to M7 over the memory
     - Router violations, first pass to last
   * - 18.04
     - 1.32
     - 217
     - 304
     - 205
     - 651
     - 12 to 0
   * - 19.01
     - 2.29
     - 479
     - 802
     - 0
     - 94
     - 15 to 0
   * - 21.06
     - 4.34
     - 1,347
     - 28
     - 0
     - 0
     - 4 to 0
   * - 24.03
     - 7.31
     - 1,323
     - 29
     - 0
     - 22
     - 9 to 0

Routing would have set the notch at 21.06 um, the narrowest width that keeps M5 to M7 over the memory free for its supply vias.

Sign-off does not accept the notch. Its macro check compares bounding boxes, so the memory overlaps the lane at every notch width::

   fail overlap: 1 overlaps: u_lane1 and u_stage_ram at (67.392, 0.576)
   figures: ... macro_area_um2=21172 utilisation_pct=91.064

The macro area also counts the notch twice, once in the lane and once in the memory. Nothing in the project may waive or edit that check, so a notched floorplan could at best end as SIGNOFF OPEN and never be signed off.

The memory pair
---------------

Two ``fakeram7_128x64`` hold the same 256 words of 64 bits and stand upright in a strip of 23.76 um. The pair trial passed the same checks with no overlap::

   pass overlap: 0 overlaps
   pass supply/fakeram7_128x64: 0 faults

Its 276 signal pins routed from 43 violations in the first pass to 0.

Recommendation of the trial
---------------------------

The trial proposed to drop the notch, because the sign-off macro check fails on it by construction. No floorplan with identical rectangular lanes can hold the upright ``fakeram_256x64`` along the south and still meet the other targets. The strip under the row of lanes has one height, and at 44 um it gives the top about twice its planned own area. The table compares the nearest floorplans, with the plan's estimates (lanes of 9,580 um2, 2,300 um2 of top cells).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die (um)
     - Top utilization
     - What it gives up
   * - Notch (trial)
     - 522 x 176
     - 52%
     - sign-off, see above
   * - Upright ``fakeram_256x64`` in a 44 um strip
     - 522 x 198 (2.6 : 1)
     - 30%
     - the top's utilization and the 3 : 1 outline
   * - ``fakeram_256x64`` in two columns of four at the die's west and east ends
     - 525 x 175
     - 52%
     - memories along the south, with inner drain links of about 210 um, and 234 link wires under each end lane in an 8 um strip
   * - Two upright ``fakeram7_128x64`` a lane, in the plan's two groups of four at the die's ends
     - 522 x 178 (2.9 : 1)
     - 50%
     - 80 SRAMs instead of 72, and a staging macro other than the 256 x 64 one

The trial recommended the last one, the plan's floorplan with each staging memory built from two half-size macros in the same 42 um slot. It would have needed 16 ``fakeram7_128x64`` in place of eight ``fakeram_256x64``, a behavioural model of the new macro (the kit ships only a stub), a staging wrapper that selects a half by the top address bit, and a power estimate for the new macro.

Decision
--------

The floorplan uses the notched lanes. Of the floorplans above, only the notch keeps the plan's ``fakeram_256x64`` upright along the south edge and meets the specification's areas, utilizations, channels and outline together. The memory pair would change the staging macro and the number of SRAMs, and the kit has no model of its macro.

The sign-off macro check compares bounding boxes, so it reports every staging memory as overlapping its lane. That item is listed as a fault of the tool, and the flow's own overlap check stands in for it. The check runs at the end of the top's placement and compares the lanes' notched outlines, which the lane abstract draws on the OVERLAP layer, with every memory and cell. While the item stands, the block can reach SIGNOFF OPEN but not SIGNOFF PASS.

The notch stays at 21.06 x 31.05 um, the narrowest width at which the memory's pins come down on M3 in the gap beside it. The first placement with the notch is recorded in "First placement of both levels".

Not checked
-----------

* DRC, LVS and static drop were not run on either trial top.
* The trial lane has no timing view or model, so the sign-off items ``liberty/hcmp_lane`` and ``model/hcmp_lane`` failed in both trials, and ``model/fakeram7_128x64`` failed in the pair trial. These are faults of the trial's inputs, not of the floorplans.
* The trial's flops were placed by script and legalized, since global placement diverges on 140 movable cells (GPL-0305). No timing was run.
* The end-column floorplan was estimated, not placed.
