Kurtatsch-HCMP
==============

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. One block serves the 64 macro-pixels of a line-scanned row: it counts an 8-bit bin timestamp per pixel per cycle into 256-bin histograms, rescales a pixel's histogram without bias when a counter nears its ceiling, and at the end of each line sends the histograms as bit-planes on a 32-bit readout stream that stops at the line's bit budget. It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as eight hardened lanes (`hcmp_lane`, 64 bank SRAMs) and a top (`hcmp`, eight staging SRAMs), and closes in three modes (`short`, `long`, `shift`).

![Routed top with its eight lanes](runs/hcmp_route.png)

Status
------

The design is **not signed off**, since the top is not. The lane is: lane run 9 (`runs/abutted_lanes.rst`), built by the flow of commit c106fcf at 8 threads, gave SIGNOFF PASS with 29 checks in a full `signoff run signoff/hcmp_lane.toml` after a `--record` run on the same layout renewed its figures in `runs/signoff.csv`. The top's figures come from top run 15, built on those lane views by the flow of commit 86d1dd1 at 8 threads (its tree stage differs from the build by one comment), and judged by `signoff run signoff/hcmp.toml` and by the project's own checks on the same layout. Its sign-off run passed 25 checks. `clocks` and `electrical` failed only on pending rows that had nothing left to excuse, which were then removed. `slack` (input hold in `shift` on six AHB inputs), `macros` (a fault of the tool) and `record` stay open in `signoff/pending`, so the top can give SIGNOFF OPEN at best. Top run 14, the run before it, is kept in the run table and its record. Figures at the top rest on the lane's Liberty views and on typical-only memory models, so they are estimates.

RTL freeze: the RTL is frozen at commit 3b198ab (its last change added simulation-only checks to the top; the logic is that of 832d8d5). From here on an RTL change needs a reason from a report, a review row or a failing test.

| Target | Specification | Measured (lane run 9, top run 15) | Status |
|---|---|---|---|
| Clock, slow corner, lane | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off: setup +2.6 ps (`short`), +271.0 ps (`long`, flow's final report); hold +12.0 ps over all modes and corners | met |
| Clock, slow corner, top | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off of top run 15: setup and hold met in `short` and `long` at every corner, output hold met in `shift`; input hold in `shift` -1.8 ps at SS, -10.8 ps at FF on 4 to 6 AHB inputs into `u_regs` | missed in `shift` |
| Lane cells | about 24,000 (limit 48,000) | 23,172 synthesized, 26,196 placed and routed | met |
| Top cells | about 17,000 (limit 34,000) | 16,105 synthesized, 22,371 after routing (fillers aside) | met |
| Memories | 72 | 64 banks and 8 staging memories | met |
| `PIXELS` | 6 to 8, planned 8 | 8 | met |
| Sustained event rate | at least 0.99 events per pixel cycle | 0.999 (`test=workload`) | met |
| Coverage | 90% of lines and branches | top 99.6% and 99.3%, lane 99.4% and 99.2% | met |
| Mutants | 26 of 30 and 14 of 20 at each level | lane 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20; the three survivors have no effect at the ports and are covered by proofs (`tb/formal`, review rows 30 to 32) | met |
| SLVT share | at most 32% of cells | lane 12.3%; top 11.1% of its own cells, 12.2% with its lanes | met |
| Utilization | 54% in lanes, 52% of the top's own area | lane 54.1%, top 52.6% (`make final-targets`) | met |
| Channels between lanes | at most 10 um | 0 um, the lanes abut | met |
| Outline | about 3 : 1, held to 2.7 to 3.3 : 1 | 556.416 x 187.380 um (2.97 : 1, 104,261 um2, goal 104,600 um2); lanes 69.120 x 169.020 um (11,683 um2, goal 11,720 um2) | met |
| Routing layers | lanes M1 to M6, top M1 to M7 | lanes route signals on M2 to M5 and keep M6 for straps; top signals and supplies on M7 or below | met |
| Top global route | no overflow | no overflow, 0 router markers after detailed routing | met |
| Insertion delay, skew | at most 600 ps and 100 ps | whole block (`make LEVEL=hcmp clock-check`, top run 15): 522.9 ps and 79.7 ps at SS in `short`, 518.5 ps and 75.5 ps in `long`, 407.5 ps and 64.1 ps at TT, 347.5 ps and 59.1 ps at FF (18 of 18 items); lane alone 353.6 ps and 46.9 ps at SS | met |
| Clock slew | 60 ps at TT | met at both levels (top run 15) | met |
| Static IR drop | 3% per rail (2% lane, 1% top) | lane 1.36% (VDD) and 1.22% (VSS) at 62.6 mW; top 0.78% and 0.75% at 549 mW for the block | met |
| Slew and capacitance | the cells' limits | none over at either level | met |
| DRC, LVS | no class of error beyond a stock block's | lane: 0 outside the stock classes, LVS passed; top: 0 outside the stock classes, LVS passed (the tool traces metal to the cells' pins; the kit has no LVS deck) | met |
| Scan shift simulation | every chain, both levels and flat | on the final netlists of lane run 9 and top run 15: lane 8 of 8 (four chains of 996), top 8 of 8; flat 72 of 72 (36 chains, 2,937 s) | met |
| Four-state simulation | no control output unknown after reset | RTL and the final netlists of lane run 9 and top run 15: 16 of 16 | met |
| Clock-switch simulation | no pulse under 500 ps, settled in 8 slow cycles, one source per line | untimed: 6 of 6 on the final netlists of lane run 8 and top run 13; timed with SDF from lane run 8 and top run 13 (`make switch-sim-timed`, `runs/switch_sim_timed.rst`): every item at SS and at FF (18 passed), settled within 9.297 ns at SS and 9.361 ns at FF, shortest phase 0.467 ns at SS, which is the lanes' steady distortion of `clk_tdc_a` (its falling edges arrive 28 to 33 ps after its rising ones) and which the assertion allows; each assertion fired on its bad netlist (5 of 5); not run on lane run 9 and top run 14 | met with the stated allowance; not run on the new layouts |
| Flat timing | both levels in one timer, each mode and corner, with the drain links | `make flat-timing` on lane run 9 and top run 15, 9 sessions: 117 passed, 0 failed, all 72 drain link items among them | met |

Open work:

* Top input hold in `shift` (`hcmp:slack`): -1.8 ps at SS, -7.9 ps at TT and -10.8 ps at FF on four to six AHB inputs into `u_regs` (`haddr[7]` to `haddr[10]`, `hready`). Top run 15 delays the `hclk` and `clk_rd` trees to the TDC tree's arrival, which cured the output hold misses of `shift` (top run 14: -49.3 ps on 69 ports), but the `shift` hold sessions leave the functional inputs to the main mode, so nothing repaired these inputs in `shift`. Flat timing, which times the ports from `scripts/flat_timing/flat.sdc`, passes them.
* `hcmp:macros` is a fault of the tool (`tool:` row, tried again with signoff 1.6d on top runs 14 and 15): it compares bounding boxes, so each staging memory in its lane's notch counts as an overlap. `flow/place/check_overlap.tcl` on the notched outlines stands in; it finds no overlap. The top can therefore give SIGNOFF OPEN at best.
* The top has no row in `runs/signoff.csv` (`hcmp:record`).
* The lane's setup slack is +2.6 ps at SS, on its P3 loop.
* The timed clock-switch simulation reads every lane multiplexer's low phase at about 468 ps at SS in steady state, since the falling edges of `clk_tdc_a` reach the lanes 28 to 33 ps after the rising ones. Its assertion allows 500 ps less each output's measured rise and fall difference, so a literal 500 ps rule would fail in every cycle; a broken interlock gives pulses of 118 ps (`runs/switch_sim_timed.rst`). It ran on lane run 8 and top run 13, not on the final layouts.
* The hand-off views and the integration notes' figures come from lane run 9 and top run 14; `make handoff` was not run on top run 15.
* Not run: `make signoff` with `SIGNOFF_CLEAN=1` (both levels from nothing) or as one run, and `signoff run --release` at either level.
* The stamps of some stages were written again by hand: after settings edits and a lane make at the wrong thread count began reruns (`runs/abutted_lanes.rst`), and after top run 15, which was built in a separate build folder, was moved into `build/hcmp` and its tree stage's script gained one comment. The floorplan and placement databases of the lane in `build/` are reruns of the ones that its routed database came from.
* CI takes 1,427 s on 8 cores (commit 6063195), against an aim of 20 minutes; most of it is the sign-off bench, coverage and mutants at both levels.
* `duplicates` lists the hand-off scripts' session set-up repeated from `scripts/flat_timing/read_design.tcl`, and the formal harnesses' port lists repeated from the RTL.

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

Test command
------------

```
make ci
```

It runs the lock comparison, the reference model's self-checks, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane's flow through placement with its gate and target checks, and `signoff run --early` at both levels, and ends with a line `N passed, N failed`.

Other targets
-------------

| Target | Result |
|---|---|
| `make` | every stage of both levels from the committed files |
| `make synth`, `scan`, `floorplan`, `pdn`, `place` with `LEVEL=hcmp_lane` or `LEVEL=hcmp` | one stage, redone only when its inputs' content changed |
| `make cts`, `route`, `eco`, `finish` with `LEVEL=...`, `make LEVEL=hcmp_lane views` | clock tree, routing, the ECO on the routed database (SLVT drivers for nets over their slew or capacitance limits), fill and GDS, and the routed lane's LEF and Liberty per corner for the top |
| `make clock-check`, `make flat-timing`, `make final-targets`, `make signoff` | the project's own checks on the final layouts, and the whole rebuild with sign-off |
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
