Kurtatsch-HCMP
==============

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. One block serves the 64 macro-pixels of a line-scanned row: it counts an 8-bit bin timestamp per pixel per cycle into 256-bin histograms, rescales a pixel's histogram without bias when a counter nears its ceiling, and at the end of each line sends the histograms as bit-planes on a 32-bit readout stream that stops at the line's bit budget. It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as eight hardened lanes (`hcmp_lane`, 64 bank SRAMs) and a top (`hcmp`, eight staging SRAMs), and closes in three modes (`short`, `long`, `shift`).

![Routed top with its eight lanes](runs/hcmp_route_small.png)

Current layouts: lane run 9 and top run 19
------------------------------------------

Every figure in the table below comes from lane run 9 and top run 19 (`runs/top_hold.rst`) unless it names another run. Top run 19 is the flow of commit 0b9ad4d, which repairs hold on the pixel inputs with 10 ps more margin in the top's tree and global route sessions and adds a hold session at the fast corner to the ECO on the routed database; it was built by `make LEVEL=hcmp finish THREADS=8` from the tree stage on top run 18's placement and on lane run 9, whose layout and views did not change, and judged on commit 62f9002, whose change after 0b9ad4d touches the hand-off's lane views alone. The sign-off run was `signoff run signoff/hcmp.toml --record -j 6`; the project's checks ran on its netlists and parasitics. The clean `make signoff` of commit 526ea3d rebuilt both levels byte for byte and gave the same figures (`runs/clean_signoff.rst`).

* `hcmp_lane` is signed off: SIGNOFF PASS with 29 checks on lane run 9 (release 1.0's `make signoff`, and `signoff run --release`); its layout is unchanged.
* `hcmp` gives **SIGNOFF OPEN** with 28 checks passed and nothing open but `macros`, the tool's fault (`tool:` row): every timing item, `electrical` (no pin over its slew or capacitance limit), drop, DRC, LVS, the outline goal. It is not signed off, since only SIGNOFF PASS is.
* Flat timing, which reads both levels' netlists in one timer, passes every item (126 of 126): hold at FF +8.1 ps in `short` and +5.2 ps in `long` on the pixel inputs, where top run 18 missed by 3.1 ps; setup +2.6 ps (inside the lanes), no slew or capacitance violation.

Release 1.0 (commit 1cf44ab, lane run 9 and top run 16) is recorded in `runs/release.rst`. `doc/integration.rst` describes the hand-off of lane run 9 and top run 19.

| Target | Specification | Measured (lane run 9, top run 19) | Status |
|---|---|---|---|
| Clock, slow corner, lane | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off: setup +2.6 ps (`short`), +270.3 ps (`long`); hold +12.0 ps over all modes and corners | met |
| Clock, slow corner, top | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off: setup +8.9 ps (`short`, a pixel input into lane 4), +174.0 ps (`long`); hold +9.2 ps at FF (a pixel input into lane 6), +21.5 ps at SS; every timing item met; flat timing met (row below) | met |
| Lane cells | about 24,000 (limit 48,000) | 23,172 synthesized, 26,196 placed and routed | met |
| Top cells | about 17,000 (limit 34,000) | 16,103 synthesized, 22,642 placed and routed | met |
| Memories | 72 | 64 banks and 8 staging memories | met |
| `PIXELS` | 6 to 8, planned 8 | 8 | met |
| Sustained event rate | at least 0.99 events per pixel cycle | 0.999 (`test=workload`) | met |
| Coverage | 90% of lines and branches | top 99.6% and 99.3%, lane 99.4% and 99.2% | met |
| Mutants | 26 of 30 and 14 of 20 at each level | lane 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20; the three survivors have no effect at the ports and are covered by proofs (`tb/formal`, review rows 30 to 32), which `make mutant-proofs` and CI run | met |
| SLVT share | at most 32% of cells | lane 12.3%; top 11.5% of its own cells, 12.2% with its lanes | met |
| Utilization | 54% in lanes, 52% of the top's own area | lane 54.1%, top 52.8% (`make final-targets`, 35 of 35) | met |
| Channels between lanes | at most 10 um | 0 um, the lanes abut | met |
| Outline | about 3 : 1, held to 2.7 to 3.3 : 1 | 556.416 x 187.380 um (2.97 : 1, 104,261 um2, goal 104,600 um2); lanes 69.120 x 169.020 um (11,683 um2, goal 11,720 um2) | met |
| Routing layers | lanes M1 to M6, top M1 to M7 | lanes route signals on M2 to M5 and keep M6 for straps; top signals and supplies on M7 or below | met |
| Top global route | no overflow | no overflow, 0 router markers after detailed routing | met |
| Insertion delay, skew | at most 600 ps and 100 ps | whole block (`make LEVEL=hcmp clock-check`, 18 of 18): 515.4 ps and 68.3 ps at SS in `short`, 508.3 ps and 57.6 ps in `long`, 402.9 ps and 52.7 ps at TT, 343.1 ps and 46.2 ps at FF; lane alone 353.6 ps and 46.9 ps at SS | met |
| Clock slew | 60 ps at TT | met at both levels (top 56.1 ps) | met |
| Static IR drop | 3% per rail (2% lane, 1% top) | lane 1.36% (VDD) and 1.22% (VSS) at 62.6 mW; top 0.785% and 0.746% at 549.2 mW for the block | met |
| Slew and capacitance | the cells' limits, and the lanes' input limits at the top | lane: none over; top: none over (worst 306.6 ps at SS against 320 ps); flat, both levels in one timer: none over in any mode or corner | met |
| DRC, LVS | no class of error beyond a stock block's | lane: 0 outside the stock classes, LVS passed; top: 0 outside the stock classes, LVS passed (the tool traces metal to the cells' pins; the kit has no LVS deck) | met |
| Scan shift simulation | every chain, both levels and flat | lane 8 of 8 (four chains of 996, lane run 9), top 8 of 8; flat 72 of 72 (36 chains, 2,896 s), on the final netlists of top run 19 | met |
| Four-state simulation | no control output unknown after reset | RTL and the final netlists of lane run 9 and top run 19: 16 of 16 | met |
| Clock-switch simulation | no pulse under 500 ps, settled in 8 slow cycles, one source per line | untimed on the final netlists of top run 19: 6 of 6, shortest phase 0.500 ns, settled within 9.246 ns; timed with SDF from lane run 9 and top run 19 (`make switch-sim-timed`): 18 of 18 at SS and FF, shortest phase 0.484 ns at SS, a steady phase of `clk_tdc_a` (its falling edges reach the lane multiplexers later than its rising ones) that the assertion allows down to 0.482 ns, 0.492 ns at FF, settled within 9.388 ns; each assertion fired on its bad netlist (5 of 5, on lane run 8 and top run 13) | met with the stated allowance |
| Flat timing | both levels in one timer, each mode and corner, with the drain links | `make flat-timing`, 9 sessions: 126 passed, 0 failed. Hold at FF +8.1 ps (`short`), +5.2 ps (`long`, `pix_bin[417]` into lane 6, which sign-off reads at +9.2 ps), +9.3 ps (`shift`); setup +2.6 ps at SS (inside a lane), control +73.4 ps; no slew or capacitance violation | met |

Status
------

Closed: the lane's sign-off; at the top, every check of its sign-off but the tool's `macros` row, which leaves it at SIGNOFF OPEN, the best that the tool can give this floorplan: every timing item in every mode and corner, `electrical`, the clocks, static drop, routing, DRC and LVS, the outline and utilization goals, its record row; every project check in the table, flat timing's hold at FF among them (top run 19). A clean `make signoff` closes them again from nothing: `SIGNOFF_CLEAN=1 make signoff THREADS=8 SIGNOFF_JOBS=6 CORES=8-14` of commit 526ea3d, alone on the machine (`runs/clean_signoff.rst`), rebuilt both levels byte for byte as lane run 9 and top run 19 (the GDS but its time stamps) and gave `13 of 14 steps passed in 228 min, failed: signoff-hcmp`: SIGNOFF PASS for `hcmp_lane` (29 passed), SIGNOFF OPEN for `hcmp` (29 passed, open: `macros` alone, setup +8.9 ps and hold +9.2 ps as in top run 19), and every project check passed (final-targets, scan-sim of the lane, the top and flat with 72 of 72, clock-check at both levels, xcheck, switch-sim, flat timing with 126 of 126). The one failed step is the top's sign-off, since the summary counts a sign-off step as passed only on SIGNOFF PASS, which the tool's `macros` row rules out.

Open:

* `hcmp:macros` is a fault of the tool (`tool:` row, tried again with signoff 1.6d on top run 19 and in the clean run of commit 526ea3d): it compares bounding boxes, so each staging memory in its lane's notch counts as an overlap. `flow/place/check_overlap.tcl` on the notched outlines stands in; on top run 19's final database it finds 0 overlaps. The top can therefore give SIGNOFF OPEN at best.
* The lane's placement stage does not always repeat at 8 threads: from the same floorplan the installed OpenROAD gave lane run 9's placement in 13 of 16 runs and another one (one more cell mirrored after legalization) in 3, one of them in the first start of the clean run, which was stopped for it (`runs/clean_signoff.rst`). At one thread 14 runs of 14 gave lane run 9's placement. So `make` from the committed files gives lane run 9 in most runs and another lane layout in about one of five, which would have to be judged on its own. Placing at one thread is not in the flow yet: it changes a file that both levels' stages hash and needs new runs of both levels.
* Thin margins: the lane's setup slack is +2.6 ps at SS, on its P3 loop (lane run 9, also the flat worst); the top's setup is +8.9 ps at SS in `short` on a pixel input into lane 4, since the pixel inputs spend their window between hold at FF and setup at SS on hold (top run 18 had +47.5 ps there and +1.1 ps of hold); hold at FF is +9.2 ps in sign-off and +5.2 ps flat in `long` (top run 19).
* The ECO's hold sessions swap flavours only, so a path with no slower flavour left, or with less setup slack than the guard (40 ps), keeps what the earlier stages gave it; on top run 19 none was left under the 8 ps margin.
* The timed clock-switch simulation reads every lane multiplexer's low phase at about 484 to 487 ps at SS in steady state (top run 19; 483 to 485 ps in top run 18), since the falling edges of `clk_tdc_a` reach the lanes 15 to 18 ps after the rising ones. Its assertion allows 500 ps less each output's measured rise and fall difference, so a literal 500 ps rule would fail in every cycle; a broken interlock gives pulses of 118 ps. The negative runs were made on lane run 8 and top run 13 only.
* The top's sign-off rests on the lanes' Liberty views, and both levels on typical-only memory models, so their figures are estimates; flat timing and the top's hand-off views read the lanes' netlists and parasitics.
* `duplicates` (whole tree, commit 62f9002) lists 138 pairs of places, most of them in the frozen RTL and the testbench. Among the rest: the lane's port list repeated in the scan simulation's lane stub and in a formal harness, 21 lines shared by the lane's and the top's tree scripts (`flow/cts/cts.tcl`, `flow/cts/top.tcl`), and the session start of `flow/route/slew.tcl`, which repeats that of `flow/route/groute.tcl` in shape.

RTL freeze: the RTL is frozen at commit 3b198ab (its last change added simulation-only checks to the top; the logic is that of 832d8d5). From here on an RTL change needs a reason from a report, a review row or a failing test.

What you need
-------------

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys with `read_slang`, OpenROAD, OpenSTA | synthesis and the flow |
| Verilator 5, Icarus Verilog | testbench, gate-level and four-state simulations |
| Python 3 with NumPy | reference model and test cases |
| KLayout | layout pictures and GDS |
| rumur (Debian package) | the pipeline model, `make model`, outside CI |

The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`). Nothing from it is copied into this repository.

Building and hand-off
---------------------

`make` builds every stage of both levels from the committed files, the lane first, into `build/LEVEL/`; `SIGNOFF_CLEAN=1 make signoff` does the same from nothing and then judges both levels (at 8 threads 2 hours to GDS alone on the machine, 2,363 s for the lane and 4,834 s for the top in the clean run of commit 526ea3d, then 1.8 hours of sign-off and checks). Keep `THREADS=8`: the tree and routing stages repeat exactly at a fixed thread count, and the lane's placement stage gives lane run 9's placement in most runs but not all (see Open). The sign-off runs take 6 jobs (`SIGNOFF_JOBS`): at 6 the top's sign-off run peaked at 33.7 GB of the machine's 47 GB.

`make handoff` then writes the views that chip integration receives into `build/handoff/hcmp/` and `build/handoff/hcmp_lane/`, with `build/handoff/manifest.tsv` listing every file with its level, corner, mode, size and checksum: GDS, LEF abstract, Liberty at SS, TT and FF (the top's one per mode and corner), the gate-level netlists with and without supplies, SPEF per corner, and SDC per mode and corner with the clock insertion at each clock pin. `doc/integration.rst` is the integrator's guide to them. None of these files is committed. On the layouts of lane run 9 and top run 19 (`make handoff HANDOFF_JOBS=3 THREADS=1`) it built every view of both levels and read each back, the lane's views also with the read-back of the lane's views for the top: 280 passed, 0 failed in 1,594 s, with the same worst slack as sign-off in all 18 modes and corners of both levels. Before the hand-off's lane views had the input slew limits, top run 18's gave 264 of 264 in 2,656 s, and timed the top at FF in `short` 18.1 ps better than sign-off. `make handoff-check HANDOFF_DIR=...` checks a received hand-off against its manifest.

Test command
------------

```
make ci
```

It runs the lock comparison and the reference model's self-checks, then three groups side by side: `signoff run --only lock,design,bench,coverage,mutants` of the top; that of the lane followed by the lane's flow through placement with its gate and target checks and `signoff run --early` at both levels; and the formal runs that answer the three mutants that no port shows (`make mutant-proofs`, about ten minutes, mostly on one core). It ends with a line `N passed, N failed`. On clean clones with an empty HOME and no standard input it took 1,601 s on commit 62f9002 on 6 cores beside two 8-thread flow runs, 1,339 s on commit cf61ddc on 6 cores beside one, and 1,390 s on commit c8cfe93 on 6 cores beside a sign-off run (11 passed, 0 failed each); before the proofs joined it, 995 s on commit 2392f2b on 8 cores of an otherwise idle machine (10 passed). On a busy machine it misses the 20-minute aim.

Other targets
-------------

| Target | Result |
|---|---|
| `make` | every stage of both levels from the committed files |
| `make synth`, `scan`, `floorplan`, `pdn`, `place` with `LEVEL=hcmp_lane` or `LEVEL=hcmp` | one stage, redone only when its inputs' content changed |
| `make cts`, `route`, `eco`, `finish` with `LEVEL=...`, `make LEVEL=hcmp_lane views` | clock tree, routing, the ECO on the routed database (SLVT drivers for nets over their slew or capacitance limits), fill and GDS, and the routed lane's LEF and Liberty per corner for the top |
| `make clock-check`, `make flat-timing`, `make final-targets` | the project's own checks on the final layouts |
| `make signoff`, `SIGNOFF_CLEAN=1 make signoff` | both levels built to GDS (from nothing with `SIGNOFF_CLEAN=1`), then the sign-off runs, the simulations of the final netlists and the project's checks, which wait for the sign-off runs whose files they read; a summary line counts the steps. It needs the machine to itself: in the release run its top sign-off run, with another sign-off run of the top and three simulations beside it, was killed by the out-of-memory killer on 47 GB, and in the clean run of commit 0b9ad4d so was its top sign-off run, at 8 jobs with a CI run beside it; alone, at 6 jobs (`SIGNOFF_JOBS`, now the default), it peaked at 33.7 GB. The summary counts `signoff-hcmp` as failed unless the top gives SIGNOFF PASS, which the tool's `macros` row rules out |
| `make cases`, `make model-check` | the test cases from the reference model, and the model's self-checks |
| `make model` | the Murphi model of the pixel pipeline (several minutes) |
| `make switch-sim`, `make scan-sim`, `make xcheck` | clock-switch, scan shift and four-state simulations |
| `make switch-sim-timed`, `make switch-sim-timed-negative` | the clock-switch simulation of the whole block with SDF delays from the final layouts at SS and FF, and the netlist patches that each of its assertions must catch (outside CI) |
| `make mutant-proofs` | the formal runs that answer the three mutants no port shows (`tb/formal/mutant_proofs.py`, also in CI) |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC with clock insertion, manifest), built from the final layouts and read back, as the integration notes describe |

Where things are
----------------

| Folder | Contents |
|---|---|
| `doc/` | plan, interface (ports and registers), lane partition, design review |
| `rtl/` | SystemVerilog: `lane/`, `top/`, `lib/` (wrappers and package), `macros/` (memory models) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, case generator and the Murphi pipeline model |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and finishing scripts; each level's settings in `flow/levels/` |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |
