Clean sign-off of commit 526ea3d
================================

One ``make signoff`` from nothing, on a fresh clone of commit 526ea3d, with the machine to itself: no CI and no other sign-off or simulation beside it. Beside its build steps only short runs of the lane's placement stage and of its mirroring step ran, on cores 0 to 7 (below).

The command
-----------

``SIGNOFF_CLEAN=1 make signoff THREADS=8 SIGNOFF_JOBS=6 CORES=8-14``: both build folders removed, both levels rebuilt at 8 threads with the routing stages on cores 8 to 14, then the sign-off runs at 6 jobs (as in top run 19's own sign-off; the default was ``THREADS`` at commit 526ea3d and is 6 since, and the earlier clean runs ran them at 8) and the project's checks on their netlists and parasitics.

It ran to its end: ``== signoff: 13 of 14 steps passed in 228 min, failed: signoff-hcmp``. The one failed step is the top's sign-off run, whose verdict is SIGNOFF OPEN with nothing open but the tool's ``macros`` row; the summary counts a sign-off step as passed only on SIGNOFF PASS.

* Builds: the lane in 2,363 s, byte for byte lane run 9 (placement, tree, global route, routed, ECO and final databases, DEF, netlist, LEF and the three Liberty views); the top in 4,834 s, byte for byte top run 19 (the same databases, DEF and netlist; the GDS has the same size and differs in 1,188 bytes, the time stamps of its records, as in the clean run of commit 0b9ad4d).
* ``signoff-hcmp_lane`` (1,013 s): ``SIGNOFF PASS hcmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
* ``signoff-hcmp`` (2,540 s): ``SIGNOFF OPEN hcmp (not signed off): 29 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults``. Its figures are those of top run 19's own sign-off: ``slack`` 72 of 72, setup +8.9 ps at SS in ``short`` (``pix_bin[259]`` into ``u_lane4``), hold +9.2 ps at FF; ``electrical`` 19 of 19, no pin over, worst slew 306.6 ps at SS against 320 ps; drop 0.785% (VDD) and 0.746% (VSS); ``drc`` 0 markers outside the 17 rules that stock blocks break too (the deck on 213 of the die's 1,064 windows, as the tool draws them); ``lvs`` 7 of 7; ``record`` 16 of 16 against ``runs/signoff.csv``. ``macros`` is open on its overlap item alone (8 overlaps, each a staging memory in its lane's notch), the pending ``tool:`` row.
* The project's checks: ``final-targets`` 20 of 20 (lane) and 35 of 35 (top); ``scan-sim`` 8 of 8 for the lane (144 s), 8 of 8 for the top (208 s) and 72 of 72 flat (2,525 s); ``clock-check`` 18 of 18 for the lane (76 s) and 18 of 18 for the whole block (541 s; 515.4 ps and 68.3 ps at SS in ``short``, 508.3 ps and 57.6 ps in ``long``); ``xcheck`` 16 of 16 (551 s); ``switch-sim`` 6 of 6 (1,125 s, shortest phase 0.500 ns); ``flat-timing`` 126 passed, 0 failed (553 s; hold at FF +5.2 ps in ``long``, setup +2.6 ps at SS inside the lanes).

Memory, sampled every 30 s: the machine's used memory peaked at 33.7 GB of 47 GB about 8 minutes into the top's sign-off run, with nothing else running; the builds, with the placement trials below beside them, stayed under 17 GB, and the checks after the sign-off runs under 12 GB.

A first start that was stopped
------------------------------

The first start of the same command, with ``CORES=4-14``, was stopped after 57 minutes, at the top's detailed routing, since its lane was not lane run 9: the lane's placement database differed, and with it every later stage. The first difference in the logs is at the mirroring after legalization (``optimize_mirroring``): 8,165 mirrored cells against lane run 9's 8,164, with the same legalized wire length (134,881.0 um) and 133,120.2 um against 133,119.9 um after mirroring. That lane went on to setup +14.5 ps and hold +10.3 ps at the flow's ECO (lane run 9: +2.6 ps and +12.0 ps); it was not signed off. Its lane folder was kept outside the repository for this comparison.

Placement repeats
-----------------

To tell the core set from chance, the lane's placement stage (``make LEVEL=hcmp_lane build/hcmp_lane/5_place.odb``) ran again from lane run 9's floorplan and supply databases, in scratch folders outside the repository, on cores 0 to 7:

.. list-table::
   :header-rows: 1

   * - Settings
     - Runs
     - Lane run 9's placement (8,164 mirrored)
     - The other placement (8,165 mirrored)
   * - ``THREADS=8``: the two starts of the clean run (the placement stage unpinned, all 15 cores), 4 runs on cores 0 to 6 or 0 to 7, and the 10 below
     - 16
     - 13
     - 3, each the same database
   * - ``THREADS=8``, address-space randomization off (``setarch -R``)
     - 10 (of the 16 above)
     - 9
     - 1
   * - ``THREADS=1``, one core each
     - 14
     - 14
     - 0

The placement stage is not pinned to ``CORES`` (only the tree and routing stages are), so the core set is not the cause: at 8 threads the installed OpenROAD gives one of two placements from the same files, and address-space randomization is not the cause either. At one thread all 14 runs gave lane run 9's placement, in 108 to 113 s on a core of its own (up to 240 s where two shared a core), against 100 to 135 s at 8 threads. Mirroring alone, run eight times more on lane run 9's placed database (four sessions at 8 threads, four at one), mirrored the same 1,910 cells each time, so the mirroring step seems to repeat on a given input and the difference to come from an earlier step of the stage at a precision that its log does not print; this was not traced further. The later stages gave the same databases in each clean run that started from the same placement.

What this means: ``make`` from committed files gives lane run 9 in most runs, and in about one run of five another lane layout, which would then have to be judged on its own. The remedy found here, the placement stage at one thread, is not in the flow: it changes ``flow/place.mk``, which both levels' stages hash, so it needs new runs of both levels, and the top's placement at one thread has not been run.

The one-thread remedy did not hold. In later repeats at one thread, six runs started together gave the other placement, and the cause was traced to the mirroring step, which the flow has since replaced (run record "Placement repeats").
