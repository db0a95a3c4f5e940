Kurtatsch-HCMP
==============

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. One block serves the 64 macro-pixels of a line-scanned row: it counts an 8-bit bin timestamp per pixel per cycle into 256-bin histograms, rescales a pixel's histogram without bias when a counter nears its ceiling, and at the end of each line sends the histograms as bit-planes on a 32-bit readout stream that stops at the line's bit budget. It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as eight hardened lanes (`hcmp_lane`, 64 bank SRAMs) and a top (`hcmp`, eight staging SRAMs), and closes in three modes (`short`, `long`, `shift`).

![Routed top with its eight lanes](runs/hcmp_route_small.png)

Release 1.0
-----------

Release 1.0 is commit 1cf44ab. The commits after it add only the release run's records, its open-item rows and its rows in `runs/signoff.csv`, and these documents. Every figure in the table below comes from the release run (`runs/release.rst`): `SIGNOFF_CLEAN=1 make signoff THREADS=8` on a clean clone of commit ee0cdc9 built both levels from nothing (lane run 9 again, byte for byte in its routed database, netlist and views; top run 16), and `make signoff THREADS=8` on commit 1cf44ab, whose flow, constraints and settings equal ee0cdc9's, found every stage current, rebuilt nothing, and ran the sign-off runs and the project's checks on those layouts.

* `hcmp_lane` is signed off: SIGNOFF PASS with 29 checks in `make signoff`, and SIGNOFF PASS under the release bars (`signoff run --release`).
* `hcmp` is **not signed off**. Its full sign-off run (with `--record`) gave SIGNOFF FAIL with 26 checks passed: every timing item met, `slack` and `record` failed only on pending rows that had nothing left to excuse (now removed), `electrical` on 2 slew pins, and `macros` stayed open on the tool's fault. `signoff run --release` gave SIGNOFF FAIL on the same four checks, `macros` among them since the release bars fail an open item. With the committed pending list (`hcmp:electrical` and the `tool:` row `hcmp:macros`) no full run has been made. Flat timing, which reads the lanes' netlists, misses setup by 115.7 ps at SS, from slews of up to 1,012.8 ps at the lanes' first cells that neither sign-off nor the flow sees (see Open).

| Target | Specification | Measured (lane run 9, top run 16: the release run) | Status |
|---|---|---|---|
| Clock, slow corner, lane | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off: setup +2.6 ps (`short`), +270.3 ps (`long`); hold +12.0 ps over all modes and corners | met |
| Clock, slow corner, top | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off (full run with `--record`): setup +29.4 ps (`short`), +207.9 ps (`long`); hold +2.9 ps at FF, every mode; every timing item met, input hold in `shift` included; flat timing misses (row below) | met in sign-off, **missed flat** |
| Lane cells | about 24,000 (limit 48,000) | 23,172 synthesized, 26,196 placed and routed | met |
| Top cells | about 17,000 (limit 34,000) | 16,103 synthesized, 22,152 after routing (fillers aside) | met |
| Memories | 72 | 64 banks and 8 staging memories | met |
| `PIXELS` | 6 to 8, planned 8 | 8 | met |
| Sustained event rate | at least 0.99 events per pixel cycle | 0.999 (`test=workload`) | met |
| Coverage | 90% of lines and branches | top 99.6% and 99.3%, lane 99.4% and 99.2% | met |
| Mutants | 26 of 30 and 14 of 20 at each level | lane 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20; the three survivors have no effect at the ports and are covered by proofs (`tb/formal`, review rows 30 to 32) | met |
| SLVT share | at most 32% of cells | lane 12.3%; top 9.9% of its own cells, 12.1% with its lanes | met |
| Utilization | 54% in lanes, 52% of the top's own area | lane 54.1%, top 52.5% (`make final-targets`) | met |
| Channels between lanes | at most 10 um | 0 um, the lanes abut | met |
| Outline | about 3 : 1, held to 2.7 to 3.3 : 1 | 556.416 x 187.380 um (2.97 : 1, 104,261 um2, goal 104,600 um2); lanes 69.120 x 169.020 um (11,683 um2, goal 11,720 um2) | met |
| Routing layers | lanes M1 to M6, top M1 to M7 | lanes route signals on M2 to M5 and keep M6 for straps; top signals and supplies on M7 or below | met |
| Top global route | no overflow | no overflow, 0 router markers after detailed routing | met |
| Insertion delay, skew | at most 600 ps and 100 ps | whole block (`make LEVEL=hcmp clock-check`): 512.5 ps and 61.6 ps at SS in `short`, 506.8 ps and 65.5 ps in `long`, 404.2 ps and 59.0 ps at TT, 345.8 ps and 56.5 ps at FF (18 of 18 items); lane alone 353.6 ps and 46.9 ps at SS | met |
| Clock slew | 60 ps at TT | met at both levels (top 57.5 ps) | met |
| Static IR drop | 3% per rail (2% lane, 1% top) | lane 1.36% (VDD) and 1.22% (VSS) at 62.6 mW; top 0.785% and 0.746% at 549.2 mW for the block | met |
| Slew and capacitance | the cells' limits | lane: none over; top: 2 pins over at SS, 330.7 ps and 320.6 ps against 320 ps, at the ends of two nets of about 120 um | **missed at the top** |
| DRC, LVS | no class of error beyond a stock block's | lane: 0 outside the stock classes, LVS passed; top: 0 outside the stock classes, LVS passed (the tool traces metal to the cells' pins; the kit has no LVS deck) | met |
| Scan shift simulation | every chain, both levels and flat | lane 8 of 8 (four chains of 996), top 8 of 8; flat 72 of 72 (36 chains, 3,330 s) | met |
| Four-state simulation | no control output unknown after reset | RTL and the final netlists: 16 of 16 | met |
| Clock-switch simulation | no pulse under 500 ps, settled in 8 slow cycles, one source per line | untimed on the final netlists: 6 of 6, shortest phase 0.500 ns, settled within 9.246 ns; timed with SDF from the release layouts (`make switch-sim-timed`, `runs/switch_sim_timed.rst`): 18 of 18 at SS and FF, shortest phase 0.482 ns at SS, which is a steady phase of `clk_tdc_a` (its falling edges reach the lane multiplexers 15 to 18 ps later than its rising ones) and which the assertion allows, settled within 9.388 ns; each assertion fired on its bad netlist (5 of 5, on lane run 8 and top run 13) | met with the stated allowance |
| Flat timing | both levels in one timer, each mode and corner, with the drain links | `make flat-timing`, 9 sessions: 115 passed, 2 failed. Setup at SS in `short` -115.7 ps on 8 endpoints, the sequencer's `drain` and `seed` registers into lanes 0 and 1 (control group of 336 pins), which sign-off, reading the lanes as their Liberty views, does not see; every other mode and corner met | **missed** |

Status
------

Closed: the lane's sign-off; at the top every timing item of its sign-off in every mode and corner (the input hold misses of `shift` in top run 15 are gone, since the hold sessions of the other modes now repair the bus inputs too), the clocks, static drop, routing, DRC and LVS, the outline and utilization goals, its record row; and the project's checks in the table but flat timing.

Open:

* Slew inside the lanes, seen flat only: timed flat (both final netlists with their parasitics, `short` at SS), 103 pins inside the lanes exceed the 320 ps limit, up to 1,012.8 ps at `u_lane0/input1/A`, and 2 in the top (below). All lie at the lanes' first cells on the top's control nets to the lanes, each of which one top driver takes across up to five lanes (for example `net9984`, the sequencer's `drain`: a BUFx5 with 80 fF of wire to lanes 0 to 4, 959 ps at lane 0's hold buffer). The top's repair, its ECO and sign-off see each lane as its Liberty view, whose inputs carry no slew limit, so none of them counts these pins, and `make flat-timing` reports timing but not slew. Top run 15 had the same (103 pins, up to 1,004.4 ps). This is the cause of the flat setup miss below. The fix lies in the top's flow: a slew limit on the lanes' inputs in the views or the top's constraints, so that repair buffers these nets per lane, and a slew count in `make flat-timing`. Not yet done.
* Flat timing (`make flat-timing`): setup -115.7 ps at SS in `short` on 8 endpoints (`u_seq.drain_reg` and `u_seq.seed[12]_reg` into lanes 0 and 1), from the slews above; the top's sign-off reads +29.4 ps. Top run 15 passed flat timing (+22.7 ps on the same group) with slews as large, so its pass was not a margin either.
* Top slew (`hcmp:electrical`): 2 pins over the limit at SS in every mode, `_23112_/A` 330.7 ps and `place9925/A` 320.6 ps against 320 ps, at the far ends of two nets of about 120 um whose drivers already have the SLVT flavour, so the ECO stage's flavour swap could not help; a repeater needs an incremental route, which the flow does not have yet.
* `hcmp:macros` is a fault of the tool (`tool:` row, tried again with signoff 1.6d on the release layout): it compares bounding boxes, so each staging memory in its lane's notch counts as an overlap. `flow/place/check_overlap.tcl` on the notched outlines stands in; it finds no overlap. The top can therefore give SIGNOFF OPEN at best.
* `make signoff` of the release did not complete its top step: the sign-off run of the top was killed by the out-of-memory killer while other runs of the release shared the machine, so the full run with `--record` on the same layout stands for it (`runs/release.rst`). The first, clean part of the release run (on ee0cdc9) found the ordering fault of `make signoff` that 1cf44ab fixes; a clean `make signoff` of 1cf44ab from nothing has not been run.
* Thin margins: the lane's setup slack is +2.6 ps at SS, on its P3 loop; the top's hold slack is +2.9 ps at FF.
* The timed clock-switch simulation reads every lane multiplexer's low phase at about 482 to 485 ps at SS in steady state, since the falling edges of `clk_tdc_a` reach the lanes 15 to 18 ps after the rising ones. Its assertion allows 500 ps less each output's measured rise and fall difference, so a literal 500 ps rule would fail in every cycle; a broken interlock gives pulses of 118 ps. The negative runs were made on lane run 8 and top run 13 only.
* The top's sign-off rests on the lanes' Liberty views, and both levels on typical-only memory models, so their figures are estimates; flat timing and the top's hand-off views read the lanes' netlists and parasitics.
* `duplicates` (whole tree, on the release documents' commit) lists 140 pairs of places, 119 of them by shape alone and 38 of those marked boilerplate. Among the rest: the lane's port list repeated in the scan simulation's lane stub and in a formal harness, 21 lines shared by the lane's and the top's tree scripts (`flow/cts/cts.tcl`, `flow/cts/top.tcl`), and the hand-off scripts' session set-up repeated from `scripts/flat_timing/read_design.tcl`. None has been folded yet.
* The three mutant proofs (`python3 tb/formal/mutant_proofs.py`) run by hand, outside `make` and CI.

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

`make` builds every stage of both levels from the committed files, the lane first, into `build/LEVEL/`; `SIGNOFF_CLEAN=1 make signoff` does the same from nothing and then judges both levels (about 2.5 hours to GDS and 1.5 hours of sign-off and checks at 8 threads). Runs repeat exactly at a fixed thread count, so keep `THREADS=8`.

`make handoff` then writes the views that chip integration receives into `build/handoff/hcmp/` and `build/handoff/hcmp_lane/`, with `build/handoff/manifest.tsv` listing every file with its level, corner, mode, size and checksum: GDS, LEF abstract, Liberty at SS, TT and FF (the top's one per mode and corner), the gate-level netlists with and without supplies, SPEF per corner, and SDC per mode and corner with the clock insertion at each clock pin. `doc/integration.rst` is the integrator's guide to them. None of these files is committed. On the release layouts (`make handoff SIGNOFF_DIR_hcmp=build/signoff/hcmp-record`, since the release's own top sign-off folder was left incomplete, `runs/release.rst`) it built every view of both levels and read each back: 264 passed, 0 failed in 2,239 s. `make handoff-check HANDOFF_DIR=...` checks a received hand-off against its manifest.

Test command
------------

```
make ci
```

It runs the lock comparison and the reference model's self-checks, then two groups side by side: `signoff run --only lock,design,bench,coverage,mutants` of the top, and that of the lane followed by the lane's flow through placement with its gate and target checks and `signoff run --early` at both levels. It ends with a line `N passed, N failed`. On clean clones with an empty HOME and no standard input it took 1,172 s on commit ee0cdc9 and 1,330 s on commit 1cf44ab on 6 cores beside other runs, and 995 s on commit 2392f2b on 8 cores of an otherwise idle machine (10 passed, 0 failed each).

Other targets
-------------

| Target | Result |
|---|---|
| `make` | every stage of both levels from the committed files |
| `make synth`, `scan`, `floorplan`, `pdn`, `place` with `LEVEL=hcmp_lane` or `LEVEL=hcmp` | one stage, redone only when its inputs' content changed |
| `make cts`, `route`, `eco`, `finish` with `LEVEL=...`, `make LEVEL=hcmp_lane views` | clock tree, routing, the ECO on the routed database (SLVT drivers for nets over their slew or capacitance limits), fill and GDS, and the routed lane's LEF and Liberty per corner for the top |
| `make clock-check`, `make flat-timing`, `make final-targets` | the project's own checks on the final layouts |
| `make signoff`, `SIGNOFF_CLEAN=1 make signoff` | both levels built to GDS (from nothing with `SIGNOFF_CLEAN=1`), then the sign-off runs, the simulations of the final netlists and the project's checks, which wait for the sign-off runs whose files they read; a summary line counts the steps. It needs the machine to itself: in the release run its top sign-off run, with another sign-off run of the top and three simulations beside it, was killed by the out-of-memory killer on 47 GB |
| `make cases`, `make model-check` | the test cases from the reference model, and the model's self-checks |
| `make model` | the Murphi model of the pixel pipeline (several minutes) |
| `make switch-sim`, `make scan-sim`, `make xcheck` | clock-switch, scan shift and four-state simulations |
| `make switch-sim-timed`, `make switch-sim-timed-negative` | the clock-switch simulation of the whole block with SDF delays from the final layouts at SS and FF, and the netlist patches that each of its assertions must catch (outside CI) |
| `python3 tb/formal/mutant_proofs.py` | the formal runs that answer the three mutants no port shows (outside CI) |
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
