Kurtatsch-HCMP
==============

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. One block serves the 64 macro-pixels of a line-scanned row.
It counts an 8-bit bin timestamp per pixel per cycle into 256-bin histograms, rescales a histogram without bias when a counter nears its ceiling, and at the end of each line sends the histograms as bit-planes on a 32-bit readout stream that stops at the line's bit budget.
It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as eight hardened lanes (`hcmp_lane`, 64 bank SRAMs) and a top (`hcmp`, eight staging SRAMs), and closes in three modes (`short`, `long`, `shift`).

![Routed top with its eight lanes](runs/hcmp_route_small.png)

Release 1.1 is commit 334dc1c. Its release run, `SIGNOFF_CLEAN=1 make signoff` on a clean clone of that commit alone on the machine, built lane run 10 and top run 22 again byte for byte (run record "Release 1.1 run"). Every figure below comes from that run unless its row names another.

Targets
-------

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Clock, lane | 1.0 GHz (`short`), 625 MHz (`long`) at SS | setup +18.8 ps (`short`), +271.1 ps (`long`); hold +10.9 ps at FF | release run (334dc1c) | met |
| Clock, top | 1.0 GHz (`short`), 625 MHz (`long`) at SS | setup +16.1 ps (`short`), +158.0 ps (`long`); hold +8.5 ps at FF; `slack` 72 of 72 | release run (334dc1c) | met |
| Lane cells | about 24,000 (limit 48,000) | 23,172 synthesized, 26,198 routed | release run (334dc1c) | met |
| Top cells | about 17,000 (limit 34,000) | 16,103 synthesized, 22,895 routed | release run (334dc1c) | met |
| Memories | 72 | 64 banks, 8 staging memories | release run (334dc1c) | met |
| `PIXELS` | 6 to 8, planned 8 | 8 | RTL freeze (3b198ab) | met |
| Sustained event rate | at least 0.99 events per pixel cycle | 0.999 (`test=workload`) | release run (334dc1c) | met |
| Coverage | 90% of lines and branches | lane 99.4% and 99.2%, top 99.6% and 99.3% | release run (334dc1c) | met |
| Mutants | 26 of 30 and 14 of 20 at each level | lane 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20; the 3 survivors answered by `make mutant-proofs` | release run (334dc1c) | met |
| SLVT share | at most 32% of cells | lane 12.3%, top 12.6% (12.3% with its lanes) | release run (334dc1c) | met |
| Utilization | 54% in lanes, 52% of the top's own area | lane 54.1%, top 52.9% | release run (334dc1c) | met |
| Channels between lanes | at most 10 um | 0 um, the lanes abut | release run (334dc1c) | met |
| Outline | about 3 : 1, held to 2.7 to 3.3 : 1 | 556.416 x 187.380 um (2.97 : 1); lanes 69.120 x 169.020 um | release run (334dc1c) | met |
| Routing layers | lanes M1 to M6, top M1 to M7 | lane signals M2 to M5, top at M7 or below | release run (334dc1c) | met |
| Top global route | no overflow | no overflow; 0 router markers | release run (334dc1c) | met |
| Insertion delay, skew | at most 600 ps and 100 ps | whole block 508.5 ps and 56.6 ps at SS in `short`; lane alone 351.8 ps and 40.3 ps | release run (334dc1c) | met |
| Clock slew | 60 ps at TT | lane 26.7 ps, top 44.7 ps | release run (334dc1c) | met |
| Static IR drop | 3% per rail (2% lane, 1% top) | lane 1.36%, top 0.785% | release run (334dc1c) | met |
| Slew and capacitance | the cells' limits and the lanes' input limits | none over at either level, nor flat | release run (334dc1c) | met |
| DRC, LVS | no class of error beyond a stock block's | 0 outside the stock classes; LVS passed at both levels | release run (334dc1c) | met |
| Scan shift simulation | every chain, both levels and flat | lane 8 of 8, top 8 of 8, flat 72 of 72 | release run (334dc1c) | met |
| Four-state simulation | no control output unknown after reset | 16 of 16 | release run (334dc1c) | met |
| Flat timing | both levels in one timer, each mode and corner | 126 of 126: setup +14.9 ps at SS, hold +8.5 ps at FF | release run (334dc1c) | met |
| Clock-switch simulation | no pulse under 500 ps, settled in 8 slow cycles | shortest phase 483 ps at SS (488 ps at FF) against 500 ps, short by 17 ps from the clock trees' duty-cycle distortion (17.0 ps, 38.9 ps derated, budget 40 ps); no pulse made by a switch; settled within 9.384 ns | `make switch-sim-timed` on the release run (334dc1c) | not met |

Status
------

Closed: `hcmp_lane` is signed off (SIGNOFF PASS, 29 checks, and `signoff run --release` gives SIGNOFF PASS too). `hcmp` gives SIGNOFF OPEN with nothing open but `macros`, the tool's row (29 passed); `signoff run --release` fails it on that row alone (SIGNOFF FAIL, 29 passed, failed: macros). Every stage of both levels gives the same database from the same files at `THREADS=8` (run record "Placement repeats"), and the release run reproduced the repeat record's checksums. Every project check passed on the release layouts; the clock-switch target stays unmet (below).

Open:

* `hcmp:macros` (`tool:` row): the tool compares bounding boxes and counts each staging memory in its lane's notch as an overlap (8); tried again on the release layouts with signoff 1.6d. `flow/place/check_overlap.tcl` on the notched outlines finds 0 overlaps. The top can therefore pass no release bar.
* Clock switch: no switch makes a short pulse, but the steady low phase at the lane multiplexers is 483 ps at SS against 500 ps (17 ps short), since the trees delay falling edges up to 17.0 ps more than rising ones, 9.5 to 11.7 ps of it in the top's buffers between each clock pin and a lane's port. The trees rebuilt for lane run 10 and top runs 20 to 22 kept their structure, so the distortion was not reduced at its cause (run record "Release 1.1 run").
* Thin margins: top setup +16.1 ps at SS (pixel inputs into lane 3 behind the hold cells stepped at global route; +30.7 ps in top run 20 without them), top hold +8.5 ps at FF, lane setup +18.8 ps.
* The ECO on the routed database checks slew at SS alone; the tree stage's split of spread nets guards the nets whose wire gives most of the slew, but is no check. Its hold sessions swap flavours only.
* The top's sign-off rests on the lanes' Liberty views, and both levels on typical-only memory models, so their figures are estimates; flat timing and the top's hand-off views read the lanes' netlists and parasitics.
* `duplicates` lists 113 pairs, most in the frozen RTL and the testbench; `flow/cts/start.tcl` has the shape of the placement stage's first eight lines, left since changing `flow/place/place.tcl` would place both levels again.

Changes since release 1.0 (commit 1cf44ab, lane run 9 and top run 16): the lane's timing views carry slew limits on their inputs; placement mirrors cells in a fixed order, so every stage repeats; the tree stage splits nets of over 64 sinks and spread nets of 32 to 64; the pixel inputs' hold is repaired apart at global route; the switch simulation holds one fixed duty-cycle distortion budget of the specification; `make signoff` runs independent steps side by side; the trial flow is gone. The top's sign-off went from SIGNOFF FAIL (`electrical`) to SIGNOFF OPEN with `macros` alone. The history is in `runs/` (run table `runs/index.rst`).

Building and testing
--------------------

`make` builds every stage of both levels from the committed files, the lane first, into `build/LEVEL/`; a stage is redone only when the content of its inputs or settings changes. `SIGNOFF_CLEAN=1 make signoff` builds both levels from nothing, runs the sign-off runs and the project's checks (steps that share no files side by side), and ends with a line of steps passed, time and peak memory. It counts `signoff-hcmp` as failed unless the top gives SIGNOFF PASS. On an idle machine it took 212 minutes with 37.4 GB in use at its peak (release run), so it needs the machine to itself. `SIGNOFF_RECORD=1` renews the record of the main figures (`runs/signoff.csv`) after a change that moves them.

The test command, which CI runs:

```
make ci
```

It runs the lock comparison, the reference model's self-checks, each level's `signoff run --only lock,design,bench,coverage,mutants`, the lane's flow through placement with `signoff run --early` at both levels, and the mutant proofs, and ends with a line `N passed, N failed`. It took 988 s on 8 cores of an otherwise idle machine from a clean clone with an empty HOME (commit 27a8af8).

| Target | Result |
|---|---|
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` with `LEVEL=hcmp_lane` or `LEVEL=hcmp` | one stage |
| `make LEVEL=hcmp_lane views` | the routed lane's LEF and Liberty per corner for the top |
| `make clock-check`, `flat-timing`, `final-targets`, `layout-digest` | the project's checks on the final layouts, and their checksums |
| `make cases`, `model-check`, `model` | test cases and self-checks of the reference model; the Murphi pipeline model |
| `make switch-sim`, `scan-sim`, `xcheck`, `switch-dcd` | clock-switch, scan shift and four-state simulations; the trees' duty-cycle distortion |
| `make switch-sim-timed`, `switch-sim-timed-negative` | the clock-switch simulation with SDF at SS and FF, and the netlist faults that its assertions must catch (outside CI, hours) |
| `make mutant-proofs` | the formal runs that answer the three mutants no port shows |
| `make handoff`, `handoff-check HANDOFF_DIR=...` | the hand-off views of both levels, and the check of a received hand-off |

Hand-off views
--------------

`make handoff` writes into `build/handoff/hcmp/` and `build/handoff/hcmp_lane/` the GDS, LEF abstract, Liberty at SS, TT and FF (the top's one per mode and corner), the netlists with and without supplies, SPEF per corner, and SDC per mode and corner with the clock insertion at each pin; `build/handoff/manifest.tsv` lists each file with its checksum. On the release run it gave 280 passed, 0 failed (manifest checksums in run record "Release 1.1 run"). `doc/integration.rst` is the integrator's guide to that hand-off. None of these files is committed.

What you need
-------------

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys with `read_slang`, OpenROAD, OpenSTA | synthesis and the flow |
| Verilator 5, Icarus Verilog | testbench, gate-level and four-state simulations |
| eqy, sby | the mutant proofs |
| Python 3 with NumPy | reference model and test cases |
| KLayout | layout pictures and GDS |
| rumur (Debian package) | the pipeline model, `make model`, outside CI |

The ASAP7 platform is read where it is installed (`$FLOW_HOME/platforms/asap7`). Nothing from it is copied into this repository.

Where things are
----------------

| Folder | Contents |
|---|---|
| `doc/` | plan, interface (ports, registers, clock switch), lane partition, design review, integration guide |
| `rtl/` | SystemVerilog: `lane/`, `top/`, `lib/` (wrappers and package), `macros/` (memory models) |
| `tb/` | the self-checking top-level testbench and the formal harnesses |
| `model/` | the bit-exact reference model, case generator and the Murphi pipeline model |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis to GDS; each level's settings in `flow/levels/` |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks, the hand-off and `make signoff` |
| `runs/` | run table, run records, report excerpts and layout pictures |
