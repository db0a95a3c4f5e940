Kurtatsch-HCMP
==============

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. One block serves the 64 macro-pixels of a line-scanned row: it counts an 8-bit bin timestamp per pixel per cycle into 256-bin histograms, rescales a pixel's histogram without bias when a counter nears its ceiling, and at the end of each line sends the histograms as bit-planes on a 32-bit readout stream that stops at the line's bit budget. It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as eight hardened lanes (`hcmp_lane`, 64 bank SRAMs) and a top (`hcmp`, eight staging SRAMs), and closes in three modes (`short`, `long`, `shift`).

![Routed top with its eight lanes](runs/hcmp_route.png)

Status
------

The design is **not signed off**. The figures below come from lane run 9 and top run 14 (`runs/abutted_lanes.rst`), built by the flow of commit c106fcf with the top's setup ECO of the following commit, at 8 threads, and judged by `signoff run` at each level and by the project's own checks on the same layouts. The lane's full sign-off run passed 28 checks and failed only `record`, since its setup slack and wire length had moved more than 2% from lane run 8's row; a `--record` run on the same layout then renewed those figures. A full lane run after that renewal, which would give the lane its SIGNOFF PASS, has not been made yet. The top's sign-off run passed 22 checks. `ir` and `goals` failed only on pending rows that had nothing left to excuse, which were then removed, and `levels` on the lane's run before its record was renewed. `slack`, `clocks`, `electrical`, `macros` and `record` stay open in `signoff/pending`. Estimates after placement or the tree are marked so; figures at the top rest on the lane's Liberty views and on typical-only memory models, so they are estimates.

RTL freeze: the RTL is frozen at commit 3b198ab (its last change added simulation-only checks to the top; the logic is that of 832d8d5). From here on an RTL change needs a reason from a report, a review row or a failing test.

| Target | Specification | Measured (lane run 9, top run 14) | Status |
|---|---|---|---|
| Clock, slow corner, lane | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off: setup +2.6 ps (`short`), +271.0 ps (`long`, flow's final report); hold +12.0 ps over all modes and corners | met |
| Clock, slow corner, top | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off after the setup ECO: setup met in every mode and corner; hold -0.5 ps at FF (1 endpoint, `u_coder.word[28]_reg` to `u_coder.next_plane[156]_reg`); output hold in `shift` -39.6 ps at SS, -49.3 ps at FF (`irq`, 47 to 69 of 169 ports) | missed |
| Lane cells | about 24,000 (limit 48,000) | 23,172 synthesized, 26,196 placed and routed | met |
| Top cells | about 17,000 (limit 34,000) | 16,105 synthesized, 20,029 after routing (fillers aside) | met |
| Memories | 72 | 64 banks and 8 staging memories | met |
| `PIXELS` | 6 to 8, planned 8 | 8 | met |
| Sustained event rate | at least 0.99 events per pixel cycle | 0.999 (`test=workload`) | met |
| Coverage | 90% of lines and branches | top 99.6% and 99.3%, lane 99.4% and 99.2% | met |
| Mutants | 26 of 30 and 14 of 20 at each level | lane 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20; the three survivors have no effect at the ports and are covered by proofs (`tb/formal`, review rows 30 to 32) | met |
| SLVT share | at most 32% of cells | lane 12.3%; top 10.1% of its own cells, 12.1% with its lanes | met |
| Utilization | 54% in lanes, 52% of the top's own area | lane 54.1%, top 51.2% (`make final-targets`, within one point) | met |
| Channels between lanes | at most 10 um | 0 um, the lanes abut | met |
| Outline | about 3 : 1, held to 2.7 to 3.3 : 1 | 556.416 x 187.380 um (2.97 : 1, 104,261 um2, goal 104,600 um2); lanes 69.120 x 169.020 um (11,683 um2, goal 11,720 um2) | met |
| Routing layers | lanes M1 to M6, top M1 to M7 | lanes route signals on M2 to M5 and keep M6 for straps; top signals and supplies on M7 or below | met |
| Top global route | no overflow | no overflow, 0 router markers after detailed routing | met |
| Insertion delay, skew | at most 600 ps and 100 ps | whole block (`make LEVEL=hcmp clock-check`): 504.0 ps and 75.2 ps at SS in `short`, 498.7 ps and 74.8 ps in `long`, 396.1 ps and 68.6 ps at TT, 337.7 ps and 63.6 ps at FF (18 of 18 items); lane alone 353.6 ps and 46.9 ps at SS | met |
| Clock slew | 60 ps at TT | lane: met; top: 60.4 ps at `u_coder.next_plane[142]_reg/CLK`, 3 of 3,815 pins over | missed by 0.4 ps |
| Static IR drop | 3% per rail (2% lane, 1% top) | lane 1.36% (VDD) and 1.22% (VSS) at 62.6 mW; top 0.78% and 0.75% | met |
| Slew and capacitance | the cells' limits | lane: none over; top: 3 pins at SS, up to 701 ps at the first flop of the top's scan chain 32 against 320 ps | missed at the top |
| DRC, LVS | no class of error beyond a stock block's | lane: 0 outside the stock classes, LVS passed; top: 0 outside the stock classes, LVS passed (the tool traces metal to the cells' pins; the kit has no LVS deck) | met |
| Scan shift simulation | every chain, both levels and flat | on the final netlists of lane run 9 and top run 14: lane 8 of 8 (four chains of 996), top 8 of 8; flat (72 chains) not run on them, 72 of 72 on lane run 8 and top run 13 | flat not run |
| Four-state simulation | no control output unknown after reset | RTL and the final netlists of lane run 9 and top run 14: 16 of 16 | met |
| Clock-switch simulation | no pulse under 500 ps, settled in 8 slow cycles, one source per line | untimed on the synthesized and final netlists: 6 of 6; timed with SDF from lane run 8 and top run 13 (`make switch-sim-timed`, `runs/switch_sim_timed.rst`): every item at SS and at FF (18 passed), settled within 9.297 ns at SS and 9.361 ns at FF, shortest phase 0.467 ns at SS, which is the lanes' steady distortion of `clk_tdc_a` (its falling edges arrive 28 to 33 ps after its rising ones) and which the assertion allows; each assertion fired on its bad netlist (5 of 5); not run on lane run 9 and top run 14 | met with the stated allowance; not run on the new layouts |
| Flat timing | both levels in one timer, each mode and corner, with the drain links | `make flat-timing`, 9 sessions: 110 items passed, 7 failed; `short` at SS setup -3.9 ps (1 endpoint, `u_seq.seed[7]_reg` into lane 0); hold -0.5 ps at FF (the top's one endpoint); `shift` output hold -65.4 to -73.8 ps (`irq`); all 72 drain link items passed | missed |

Open work:

* Top timing (`hcmp:slack`). Setup is met everywhere after the ECO stage's SLVT swaps (448 cells on top run 14). Hold misses by 0.5 ps at FF on one coder path that the swaps made faster. In `shift` 47 to 69 outputs miss hold against the tester's strobe by up to 49 ps: every tree then runs on `scan_clk`, and the `clk_rd` and `hclk` trees reach their flops about 290 ps before the TDC tree, whose mean the port budgets count from.
* Top slew (`hcmp:electrical`): the top's own scan inputs `scan_in[32]` and `scan_in[35]` run 408 um and 308 um from their port buffers to the first flops of their chains (701 ps and 487 ps against 320 ps), because case analysis holds them low in every mode and no repair saw them; one read-chain pin reaches 328 ps.
* Top clock slew (`hcmp:clocks`): 60.4 ps at TT on three coder flops behind an LVT copy of a clock gate, against 60 ps.
* Flat timing misses `short` setup at SS by 3.9 ps on one control input (`u_seq.seed[7]_reg` into lane 0), which the top's own timing through the lane's view reads about 20 ps better, besides the hold misses above.
* `hcmp:macros` is a fault of the tool (`tool:` row, tried again with signoff 1.6d on top run 14): it compares bounding boxes, so each staging memory in its lane's notch counts as an overlap. `flow/place/check_overlap.tcl` on the notched outlines stands in; it finds no overlap. The top can therefore give SIGNOFF OPEN at best.
* The top has no row in `runs/signoff.csv` (`hcmp:record`), and its `levels` check reads the lane's last full run, which failed `record` before the lane's figures were renewed.
* The lane's setup slack is +2.6 ps at SS, on its P3 loop.
* The timed clock-switch simulation reads every lane multiplexer's low phase at about 468 ps at SS in steady state, since the falling edges of `clk_tdc_a` reach the lanes 28 to 33 ps after the rising ones. Its assertion allows 500 ps less each output's measured rise and fall difference, so a literal 500 ps rule would fail in every cycle; a broken interlock gives pulses of 118 ps (`runs/switch_sim_timed.rst`).
* Not run: `make signoff` with `SIGNOFF_CLEAN=1` (both levels from nothing), and the flat scan shift and clock-switch simulations on the final netlists of lane run 9 and top run 14. `signoff run --release` was not run at either level.
* The stamps of the top's tree, global route and detailed route stages and of the lane's tree were written again by hand after setting edits and a lane make at the wrong thread count began reruns (`runs/abutted_lanes.rst`). The floorplan and placement databases in `build/` are reruns of the ones that the routed databases came from.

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
