Kurtatsch-HCMP
==============

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. One block serves the 64 macro-pixels of a line-scanned row.
It counts an 8-bit bin timestamp per pixel per cycle into 256-bin histograms, rescales a histogram without bias when a counter nears its ceiling, and at the end of each line sends the histograms as bit-planes on a 32-bit readout stream that stops at the line's bit budget.
It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as eight hardened lanes (`hcmp_lane`, 64 bank SRAMs) and a top (`hcmp`, eight staging SRAMs), and closes in three modes (`short`, `long`, `shift`).

![Routed top with its eight lanes](runs/hcmp_route_small.png)

Targets
-------

The current layouts are lane run 10 (flow of commit e967210, judged by the `make signoff` of commit f140b8d) and top run 22 (flow of commit 7e1e3c2, judged by `signoff run` in the checkout; run record "The pixel inputs' hold and the spread coder nets"). The lane's layout was built again with the flow of 7e1e3c2 and came out the same file for file. The untimed clock-switch simulation passed 6 of 6 on top run 22 (shortest phase 500 ps). Report excerpts of top run 22 (worst paths, congestion, drop, skew) are in `runs/top_run22_reports.txt`. Rows that name run 9 or 19 come from earlier layouts.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Clock, slow corner, lane | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off setup +18.8 ps (`short`), +271.1 ps (`long`), hold +10.9 ps (FF, `shift`) | lane run 10 | met |
| Clock, slow corner, top | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off setup +16.1 ps (`short`), +158.0 ps (`long`), hold +8.5 ps at FF, `slack` 72 of 72 | top run 22 | met |
| Lane cells | about 24,000 (limit 48,000) | 23,172 synthesized, 26,198 placed and routed | lane run 10 | met |
| Top cells | about 17,000 (limit 34,000) | 16,103 synthesized, 22,895 placed and routed | top run 22 | met |
| Memories | 72 | 64 banks and 8 staging memories | top run 22 | met |
| `PIXELS` | 6 to 8, planned 8 | 8 | RTL freeze (3b198ab) | met |
| Sustained event rate | at least 0.99 events per pixel cycle | 0.999 (`test=workload`) | sign-off of lane run 10 | met |
| Coverage | 90% of lines and branches | lane 99.4% and 99.2%, top 99.6% and 99.3% | sign-off of lane run 10 and top run 22 | met |
| Mutants | 26 of 30 and 14 of 20 at each level | lane 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20, the three survivors answered by `make mutant-proofs` | sign-off of lane run 10 and top run 22 | met |
| SLVT share | at most 32% of cells | lane 12.3%, top 12.6% of its own cells and 12.3% with its lanes | `make final-targets` on lane run 10 and top run 22 | met |
| Utilization | 54% in lanes, 52% of the top's own area | lane 54.1%, top 52.9% | `make final-targets` on lane run 10 and top run 22 (20 of 20, 35 of 35) | met |
| Channels between lanes | at most 10 um | 0 um, the lanes abut | top run 22 | met |
| Outline | about 3 : 1, held to 2.7 to 3.3 : 1 | 556.416 x 187.380 um (2.97 : 1), lanes 69.120 x 169.020 um | top run 22 | met |
| Routing layers | lanes M1 to M6, top M1 to M7 | lane signals on M2 to M5 with M6 kept for straps, top on M7 or below | lane run 10, top run 22 | met |
| Top global route | no overflow | no overflow, 0 router markers after detailed routing | top run 22 | met |
| Insertion delay, skew | at most 600 ps and 100 ps | lane alone 351.8 ps and 40.3 ps at SS; whole block 508.5 ps and 56.6 ps at SS in `short` (`make clock-check`, 18 of 18) | lane run 10, top run 22 | met |
| Clock slew | 60 ps at TT | lane 26.7 ps; top 44.7 ps (`u_coder.next_plane[27]_reg/CLK`) | lane run 10, top run 22 | met |
| Static IR drop | 3% per rail (2% lane, 1% top) | lane 1.36%, top 0.785% | lane run 10, top run 22 | met |
| Slew and capacitance | the cells' limits, and the lanes' input limits at the top | none over at either level | lane run 10, top run 22 | met |
| DRC, LVS | no class of error beyond a stock block's | 0 outside the stock classes and LVS passed at both levels | lane run 10, top run 22 | met |
| Scan shift simulation | every chain, both levels and flat | lane 8 of 8 (four chains of 996), top 8 of 8 (top run 22), flat 72 of 72 (top run 20) | lane run 10, top runs 22 and 20 | met |
| Four-state simulation | no control output unknown after reset | 16 of 16 on the RTL and the final netlists | lane run 10, top run 22 | met |
| Clock-switch simulation | no pulse under 500 ps, settled in 8 slow cycles, one source per line | shortest phase 484 ps at SS against 500 ps, short by 16 ps from the clock trees' duty-cycle distortion (17.5 ps at most, budget 40 ps), no pulse made by a switch, settled within 9.388 ns | `make switch-sim-timed` on lane run 9 and top run 19 (3bb0002) | not met |
| Flat timing | both levels in one timer, each mode and corner, with the drain links | 126 of 126: setup +14.9 ps at SS in `short` (a pixel input into lane 3), hold +8.5 ps at FF | lane run 10, top run 22 | met |

Status
------

`hcmp_lane` is signed off: SIGNOFF PASS with 28 checks on lane run 10. `hcmp` gives SIGNOFF OPEN on top run 22 with nothing open but `macros`, the tool's fault: 28 passed, among them `slack`, `electrical` and `clocks`, which failed on top runs 20 and 21 (run record "The pixel inputs' hold and the spread coder nets"). Both wrote their figures into the record (`runs/signoff.csv`). Every stage of both levels gives the same database from the same files at 8 threads (run record "Placement repeats"). Open items:

* `hcmp:macros` is a fault of the tool (`tool:` row, tried again on top run 22 with signoff 1.6d), which compares bounding boxes and so counts each staging memory in its lane's notch as an overlap. `flow/place/check_overlap.tcl` on the notched outlines finds 0 overlaps.
* Release 1.1 is not cut: the clean `SIGNOFF_CLEAN=1 make signoff` of a release commit alone on the machine (about 4 h), its comparison with the repeat record, `signoff run --release`, `make handoff`, and the timed switch simulation with its negative runs on those layouts are still to run. Top run 22 was built twice, the second time from placement on the lane views as the committed writer gives them, with the same files at every stage (GDS digest `44273fcc` without time stamps).
* The clock switch makes no pulse, but the steady low phase of the lane multiplexers reads 484 ps at SS against 500 ps (lane run 9, top run 19), since the trees delay falling edges 15 to 17.5 ps more than rising ones, 10 to 11.5 ps of it in the top's four buffers before each lane's port. The trees keep that structure, so the distortion was not reduced at its cause, and the timed simulation has not been run on lane run 10 or top run 22.
* Thin margins: the top's setup is +16.1 ps at SS in sign-off and +14.9 ps flat, both on pixel inputs into lane 3 that carry the hold cells stepped at global route (top run 20: +30.7 ps, without them); its hold is +8.5 ps at FF, in sign-off and flat. Lane setup is +18.8 ps.
* The ECO's hold sessions swap flavours only, so a path with no slower flavour left, or with less setup slack than the 40 ps guard, keeps what the earlier stages gave it. The ECO checks slew at the slow corner alone, and a net whose wire gives most of its slew reads higher at FF (top run 21: 330.7 ps at FF, 310.5 ps at SS); the tree stage's split of spread nets is the guard, not a check.
* The top's sign-off rests on the lanes' Liberty views, and both levels on typical-only memory models, so their figures are estimates. Flat timing and the top's hand-off views read the lanes' netlists and parasitics.
* `duplicates` lists 114 pairs of places, most of them in the frozen RTL and the testbench. The tree stage's first lines now stand in one file (`flow/cts/start.tcl`), which has the shape of the placement stage's first eight lines (`flow/place/place.tcl`), left since changing that file would place both levels again; the bank signals of the formal pixel harness repeat the lane's.

Building
--------

`make` builds every stage of both levels from the committed files, the lane first, into `build/LEVEL/`. Each stage is redone only when the content of its inputs or settings changes, and at a fixed `THREADS` (8) every stage gives the same database from the same files (run record "Placement repeats").
`SIGNOFF_CLEAN=1 make signoff` builds both levels from nothing and judges them. The lane's sign-off run and checks run beside the top's build, and the top's simulations and checks side by side once its sign-off run is done. The summary line counts the steps, gives the peak memory in use, and counts `signoff-hcmp` as failed unless the top gives SIGNOFF PASS. The sign-off runs take 6 jobs (`SIGNOFF_JOBS`), at which the top's peaked at 33.7 GB of 47 GB, so the run needs the machine to itself. The `make signoff` of lane run 10 and top run 20 (builds from placement, with scratch builds and simulations beside it, so not an idle machine) gave `12 of 14 steps passed in 286 min, failed: signoff-hcmp flat-timing`, with 42.4 GB in use at its peak, 96 minutes in, beside two lane routings. `SIGNOFF_RECORD=1` renews the record of the main figures (`runs/signoff.csv`) after a change that moves them.

Test command
------------

```
make ci
```

It runs the lock comparison and the reference model's self-checks, the top's and the lane's `signoff run --only lock,design,bench,coverage,mutants`, the lane's flow through placement with `signoff run --early` at both levels, and the mutant proofs, and it ends with a line `N passed, N failed`.
It took 786 s on 8 cores beside a top routing on the other seven (commit 00be40b), and 878 s on an otherwise idle machine (commit 2a215dd).

Other targets
-------------

| Target | Result |
|---|---|
| `make` | every stage of both levels from the committed files |
| `make synth`, `scan`, `floorplan`, `pdn`, `place` with `LEVEL=hcmp_lane` or `LEVEL=hcmp` | one stage, redone only when its inputs' content changed |
| `make cts`, `route`, `eco`, `finish` with `LEVEL=...` | clock tree, routing, the ECO on the routed database, fill and GDS |
| `make LEVEL=hcmp_lane views` | the routed lane's LEF and Liberty per corner for the top |
| `make clock-check`, `make flat-timing`, `make final-targets` | the project's own checks on the final layouts |
| `make signoff`, `SIGNOFF_CLEAN=1 make signoff` | both levels to GDS (from nothing with `SIGNOFF_CLEAN=1`), the sign-off runs, then the simulations and checks of the final netlists, and a summary line of the steps |
| `make cases`, `make model-check` | the test cases from the reference model, and the model's self-checks |
| `make model` | the Murphi model of the pixel pipeline (several minutes) |
| `make switch-sim`, `make scan-sim`, `make xcheck` | clock-switch, scan shift and four-state simulations |
| `make switch-sim-timed`, `make switch-sim-timed-negative` | the clock-switch simulation of the whole block with SDF from the final layouts at SS and FF, and the netlist patches that its assertions must catch (outside CI) |
| `make mutant-proofs` | the formal runs that answer the three mutants no port shows (also in CI) |
| `make handoff` | the hand-off views of both levels, built from the final layouts and read back |

Hand-off views
--------------

`make handoff` writes the views that chip integration receives into `build/handoff/hcmp/` and `build/handoff/hcmp_lane/`. They are the GDS, LEF abstract, Liberty at SS, TT and FF (the top's one per mode and corner), the gate-level netlists with and without supplies, SPEF per corner, and SDC per mode and corner with the clock insertion at each clock pin.
`build/handoff/manifest.tsv` lists every file with its level, corner, mode, size and checksum, and `make handoff-check HANDOFF_DIR=...` checks a received hand-off against it. None of these files is committed.
`doc/integration.rst` is the integrator's guide to the hand-off of lane run 9 and top run 19, for which `make handoff` gave 280 passed, 0 failed.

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
