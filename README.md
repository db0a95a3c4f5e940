Kurtatsch-HCMP
==============

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. One block serves the 64 macro-pixels of a line-scanned row: it counts an 8-bit bin timestamp per pixel per cycle into 256-bin histograms, rescales a pixel's histogram without bias when a counter nears its ceiling, and at the end of each line sends the histograms as bit-planes on a 32-bit readout stream that stops at the line's bit budget. It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as eight hardened lanes (`hcmp_lane`, 64 bank SRAMs) and a top (`hcmp`, eight staging SRAMs), and closes in three modes (`short`, `long`, `shift`).

![Routed top with its eight lanes](runs/hcmp_route_small.png)

Current layouts: lane run 9 and top run 18
------------------------------------------

Every figure in the table below comes from lane run 9 and top run 18 (`runs/lane_input_slew.rst`). Top run 18 is the flow of commit cf61ddc, which gives the lane's timing views a slew limit on every data input and repairs the top's slew once more on the route that detailed routing follows; it was built by `make LEVEL=hcmp finish THREADS=8` on lane run 9, whose layout did not change (only its views were written again), and judged on commit f7f2a45, whose changes after cf61ddc touch only the checks' scripts. The sign-off run was `signoff run signoff/hcmp.toml --record -j 6`; the project's checks ran on its netlists and parasitics.

* `hcmp_lane` is signed off: SIGNOFF PASS with 29 checks on lane run 9 (release 1.0's `make signoff`, and `signoff run --release`); its layout is unchanged.
* `hcmp` gives **SIGNOFF OPEN** with 28 checks passed and nothing open but `macros`, the tool's fault (`tool:` row): every timing item, `electrical` (no pin over its slew or capacitance limit), drop, DRC, LVS, the outline goal. It is not signed off, since only SIGNOFF PASS is.
* Flat timing, which reads both levels' netlists in one timer, now has no slew or capacitance violation and meets setup everywhere (the control wires into the lanes +81.1 ps at SS in `short`, from -115.7 ps), but misses hold by 3.1 ps at FF in `short` on 27 pixel inputs into the lanes, where the top's sign-off reads +1.1 ps (see Open).

Release 1.0 (commit 1cf44ab, lane run 9 and top run 16) is recorded in `runs/release.rst`; `doc/integration.rst` still describes its hand-off.

| Target | Specification | Measured (lane run 9, top run 18) | Status |
|---|---|---|---|
| Clock, slow corner, lane | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off: setup +2.6 ps (`short`), +270.3 ps (`long`); hold +12.0 ps over all modes and corners | met |
| Clock, slow corner, top | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off: setup +30.4 ps (`short`), +185.9 ps (`long`); hold +1.1 ps at FF in `short` (a pixel input into lane 4), +14.5 ps at SS; every timing item met; flat timing misses hold (row below) | met in sign-off, **missed flat** |
| Lane cells | about 24,000 (limit 48,000) | 23,172 synthesized, 26,196 placed and routed | met |
| Top cells | about 17,000 (limit 34,000) | 16,103 synthesized, 22,499 placed and routed | met |
| Memories | 72 | 64 banks and 8 staging memories | met |
| `PIXELS` | 6 to 8, planned 8 | 8 | met |
| Sustained event rate | at least 0.99 events per pixel cycle | 0.999 (`test=workload`) | met |
| Coverage | 90% of lines and branches | top 99.6% and 99.3%, lane 99.4% and 99.2% | met |
| Mutants | 26 of 30 and 14 of 20 at each level | lane 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20; the three survivors have no effect at the ports and are covered by proofs (`tb/formal`, review rows 30 to 32), which `make mutant-proofs` and CI run | met |
| SLVT share | at most 32% of cells | lane 12.3%; top 11.6% of its own cells, 12.2% with its lanes | met |
| Utilization | 54% in lanes, 52% of the top's own area | lane 54.1%, top 52.7% (`make final-targets`, 35 of 35) | met |
| Channels between lanes | at most 10 um | 0 um, the lanes abut | met |
| Outline | about 3 : 1, held to 2.7 to 3.3 : 1 | 556.416 x 187.380 um (2.97 : 1, 104,261 um2, goal 104,600 um2); lanes 69.120 x 169.020 um (11,683 um2, goal 11,720 um2) | met |
| Routing layers | lanes M1 to M6, top M1 to M7 | lanes route signals on M2 to M5 and keep M6 for straps; top signals and supplies on M7 or below | met |
| Top global route | no overflow | no overflow, 0 router markers after detailed routing | met |
| Insertion delay, skew | at most 600 ps and 100 ps | whole block (`make LEVEL=hcmp clock-check`, 18 of 18): 518.1 ps and 70.4 ps at SS in `short`, 510.2 ps and 59.9 ps in `long`, 409.7 ps and 58.8 ps at TT, 351.1 ps and 52.4 ps at FF; lane alone 353.6 ps and 46.9 ps at SS | met |
| Clock slew | 60 ps at TT | met at both levels (top 56.3 ps) | met |
| Static IR drop | 3% per rail (2% lane, 1% top) | lane 1.36% (VDD) and 1.22% (VSS) at 62.6 mW; top 0.785% and 0.746% at 549.2 mW for the block | met |
| Slew and capacitance | the cells' limits, and the lanes' input limits at the top | lane: none over; top: none over (worst 318.5 ps at FF against 320 ps); flat, both levels in one timer: none over in any mode or corner | met |
| DRC, LVS | no class of error beyond a stock block's | lane: 0 outside the stock classes, LVS passed; top: 0 outside the stock classes, LVS passed (the tool traces metal to the cells' pins; the kit has no LVS deck) | met |
| Scan shift simulation | every chain, both levels and flat | lane 8 of 8 (four chains of 996, lane run 9), top 8 of 8; flat 72 of 72 (36 chains, 3,761 s), on the final netlists of top run 18 | met |
| Four-state simulation | no control output unknown after reset | RTL and the final netlists of lane run 9 and top run 18: 16 of 16 | met |
| Clock-switch simulation | no pulse under 500 ps, settled in 8 slow cycles, one source per line | untimed on the final netlists of top run 18: 6 of 6, shortest phase 0.500 ns, settled within 9.246 ns; timed with SDF from lane run 9 and top run 18 (`make switch-sim-timed`): 18 of 18 at SS and FF, shortest phase 0.483 ns at SS, a steady phase of `clk_tdc_a` (its falling edges reach the lane multiplexers later than its rising ones) that the assertion allows down to 0.481 ns, 0.490 ns at FF, settled within 9.391 ns; each assertion fired on its bad netlist (5 of 5, on lane run 8 and top run 13) | met with the stated allowance |
| Flat timing | both levels in one timer, each mode and corner, with the drain links | `make flat-timing`, 9 sessions: 125 passed, 1 failed. Hold at FF in `short` -3.1 ps on 27 endpoints, pixel inputs into the lanes (worst `pix_bin[295]` into `u_lane4/u_ports.event_bin[39]_reg`), which sign-off reads at +1.1 ps; setup met everywhere (worst +2.6 ps, inside a lane), no slew or capacitance violation | **missed** |

Status
------

Closed: the lane's sign-off; at the top, every check of its sign-off but the tool's `macros` row, which leaves it at SIGNOFF OPEN, the best that the tool can give this floorplan: every timing item in every mode and corner, `electrical` (the slew misses of release 1.0 are gone), the clocks, static drop, routing, DRC and LVS, the outline and utilization goals, its record row; the project's checks in the table but flat timing's hold at FF.

Open:

* Flat hold at FF in `short`: -3.1 ps on 27 pixel inputs into the lanes (the worst ten all into lane 4; in `long` the same kind of path meets by +3.2 ps), where the top's sign-off, reading the lanes as their views, gives +1.1 ps on the same path. A separate FF timing of the top's global route database, on its own global route, read the worst of them at +16.8 ps (the flow's hold margin is 15 ps); after detailed routing the reference of the pixel inputs' budget, the mean clock arrival of the registers, came out about 14 ps earlier at FF, and flat timing, which counts the lanes' flops in that mean, reads it 4.2 ps earlier still. Top run 16 met flat hold with the same hold margin, since its pixel paths had slower cells. A fix in the flow: a larger hold margin on the pixel inputs than the 15 ps of the rest, or a hold session on the routed database; not yet done.
* `hcmp:macros` is a fault of the tool (`tool:` row, tried again with signoff 1.6d on top run 18): it compares bounding boxes, so each staging memory in its lane's notch counts as an overlap. `flow/place/check_overlap.tcl` on the notched outlines stands in; it finds no overlap. The top can therefore give SIGNOFF OPEN at best.
* `make signoff` from a clean checkout: `SIGNOFF_CLEAN=1 make signoff THREADS=8 CORES=8-14` of commit f7f2a45 ran in a clone of its own beside the runs above. It rebuilt the lane in 3,873 s, byte for byte lane run 9 (routed database, netlist, views), and the top in 7,568 s, byte for byte top run 18 (routed, ECO and final databases, DEF, netlist; the GDS differs only in the time stamps of its library and structure records). Its steps `signoff-hcmp_lane` (SIGNOFF PASS, 29 checks), `final-targets` at both levels, and the lane's `scan-sim` and `clock-check` passed; its top sign-off run and the remaining checks were still running when this commit was made, and they end with the session, so this run has no summary line. Its `flat-timing` step would read the same layout as the flat timing above and fail on the same hold miss. A clean `make signoff` that ran to its end has not been recorded.
* Fix of the flat hold miss, not yet made: an extra hold uncertainty between `clk_tdc` and the lanes' clock pins in the top's constraints (sign-off would then read the same tightened budget), so that the hold sessions keep more margin on the pixel inputs, or a hold session on the routed database at FF.
* Thin margins: the lane's setup slack is +2.6 ps at SS, on its P3 loop; the top's hold slack is +1.1 ps at FF (above).
* The timed clock-switch simulation reads every lane multiplexer's low phase at about 483 to 485 ps at SS in steady state (top run 18; 482 to 485 ps in release 1.0), since the falling edges of `clk_tdc_a` reach the lanes 15 to 18 ps after the rising ones. Its assertion allows 500 ps less each output's measured rise and fall difference, so a literal 500 ps rule would fail in every cycle; a broken interlock gives pulses of 118 ps. The negative runs were made on lane run 8 and top run 13 only.
* The top's sign-off rests on the lanes' Liberty views, and both levels on typical-only memory models, so their figures are estimates; flat timing and the top's hand-off views read the lanes' netlists and parasitics.
* `duplicates` (whole tree, commit f7f2a45) lists 141 pairs of places, 120 of them by shape alone and 38 of those marked boilerplate. Among the rest: the lane's port list repeated in the scan simulation's lane stub and in a formal harness, 21 lines shared by the lane's and the top's tree scripts (`flow/cts/cts.tcl`, `flow/cts/top.tcl`), and the session start of `flow/route/slew.tcl`, which repeats that of `flow/route/groute.tcl` in shape. The hand-off's and flat timing's Liberty reader is now one (`scripts/flowcheck/common.tcl`).
* `doc/integration.rst` describes the hand-off of release 1.0 (top run 16); the hand-off of top run 18 was built and read back (264 of 264, `runs/lane_input_slew.rst`) but the guide's tables have not been rewritten on it.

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

`make handoff` then writes the views that chip integration receives into `build/handoff/hcmp/` and `build/handoff/hcmp_lane/`, with `build/handoff/manifest.tsv` listing every file with its level, corner, mode, size and checksum: GDS, LEF abstract, Liberty at SS, TT and FF (the top's one per mode and corner), the gate-level netlists with and without supplies, SPEF per corner, and SDC per mode and corner with the clock insertion at each clock pin. `doc/integration.rst` is the integrator's guide to them. None of these files is committed. On the layouts of lane run 9 and top run 18 (`make handoff HANDOFF_JOBS=3 THREADS=1`) it built every view of both levels and read each back: 264 passed, 0 failed in 2,656 s; on the release layouts it gave the same count in 2,239 s (`runs/release.rst`). `make handoff-check HANDOFF_DIR=...` checks a received hand-off against its manifest.

Test command
------------

```
make ci
```

It runs the lock comparison and the reference model's self-checks, then three groups side by side: `signoff run --only lock,design,bench,coverage,mutants` of the top; that of the lane followed by the lane's flow through placement with its gate and target checks and `signoff run --early` at both levels; and the formal runs that answer the three mutants that no port shows (`make mutant-proofs`, about ten minutes, mostly on one core). It ends with a line `N passed, N failed`. On clean clones with an empty HOME and no standard input it took 1,339 s on commit cf61ddc on 6 cores beside an 8-thread flow run and 1,390 s on commit c8cfe93 on 6 cores beside a sign-off run (11 passed, 0 failed each); before the proofs joined it, 995 s on commit 2392f2b on 8 cores of an otherwise idle machine (10 passed).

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
