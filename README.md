Kurtatsch-HCMP
==============

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. One block serves the 64 macro-pixels of a line-scanned row.
It counts an 8-bit bin timestamp per pixel per cycle into 256-bin histograms, rescales a histogram without bias when a counter nears its ceiling, and at the end of each line sends the histograms as bit-planes on a 32-bit readout stream that stops at the line's bit budget.
It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as eight hardened lanes (`hcmp_lane`, 64 bank SRAMs) and a top (`hcmp`, eight staging SRAMs), and closes in three modes (`short`, `long`, `shift`).

![Routed top with its eight lanes](runs/hcmp_route_small.png)

Release 1.1 is commit 334dc1c (run record "Release 1.1 run"). Commit ed8d274 mends five faults that release 1.1 had at its ports (run record "Port faults of release 1.1"), and lane run 11 lays it out from synthesis. Commit cb9a132 narrows the top's end margins, so that the die keeps to its area goal, and delays the early leaves of the top's clock tree (top run 24, run record "Top outline and skew: top run 24"). Commit bdd917d lets the ECO stage step hold cells and add a slew buffer on the routed database, and top run 25 lays the top out with it on lane run 11; commit 70336ea takes back a hold-cell step that leaves its path under 20 ps of setup, and top run 26 lays the top out with that (run record "Top ECO: top runs 25 and 26"). Commit 09a1f55 routes the `clk_tdc_b` trunk on M5 to M7 along guides of its own, which brings the clock trees' duty-cycle distortion back within its budget, and top run 27 lays the top out with it (run record "Clock trunk guides: top run 27"). Every figure below comes from lane run 11 and top run 27, their sign-off runs (`signoff run ... --record`) and the project's checks on their layouts, unless its row names another. They are not a release run.

Targets
-------

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Clock, lane | 1.0 GHz (`short`), 625 MHz (`long`) at SS | setup +79.6 ps (`short`), +271.6 ps (`long`); hold +10.5 ps at FF | lane run 11 (ed8d274) | met |
| Clock, top | 1.0 GHz (`short`), 625 MHz (`long`) at SS | setup +29.9 ps (`short`, staging memory 0 into `u_coder.word[24]_reg`), +216.1 ps (`long`); hold +8.1 ps at FF (`short` and `long`, `u_coder.word[41]_reg` to `word[42]_reg`), +6.6 ps (`shift`, `hwdata[30]`); `slack` 72 of 72 | top run 27 (09a1f55) | met |
| Lane cells | about 24,000 (limit 48,000) | 23,112 synthesized, 26,094 routed | lane run 11 (ed8d274) | met |
| Top cells | about 17,000 (limit 34,000) | 17,072 synthesized, 23,782 routed | top run 27 (09a1f55) | met |
| Memories | 72 | 64 banks, 8 staging memories | lane run 11, top run 27 | met |
| `PIXELS` | 6 to 8, planned 8 | 8 | RTL freeze (3b198ab) | met |
| Sustained event rate | at least 0.99 events per pixel cycle | 0.999 (`test=workload`) | lane run 11, top run 27 | met |
| Coverage | 90% of lines and branches | lane 99.5% and 99.2%, top 99.6% and 99.3% | lane run 11, top run 27 | met |
| Mutants | 26 of 30 and 14 of 20 at each level | lane 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | lane run 11, top run 27 | met |
| SLVT share | at most 32% of cells | lane 12.0%, top 8.9% (11.7% with its lanes) | lane run 11, top run 27 | met |
| Utilization | 54% in lanes, 52% of the top's own area | lane 54.0%, top 52.5% | lane run 11, top run 27 | met |
| Channels between lanes | at most 10 um | 0 um, the lanes abut | lane run 11, top run 27 | met |
| Outline | about 3 : 1, held to 2.7 to 3.3 : 1; die area at most 104,600 um2 (goal in the locked limits) | 553.824 x 188.730 um (2.93 : 1), 104,523 um2; lanes 69.120 x 169.560 um | lane run 11, top run 27 | met |
| Routing layers | lanes M1 to M6, top M1 to M7 | lane signals M2 to M5, top at M7 or below | lane run 11, top run 27 | met |
| Top global route | no overflow | no overflow; 0 router markers, also after the ECO's own routing | top run 27 | met |
| Insertion delay, skew | at most 600 ps and 100 ps | whole block 497.5 ps and 65.8 ps at SS in `short`, 492.1 ps and 65.7 ps in `long`; lane alone 346.8 ps and 44.1 ps | lane run 11, top run 27 | met |
| Clock slew | 60 ps at TT | lane 25.5 ps, top 45.7 ps | lane run 11, top run 27 | met |
| Static IR drop | 3% per rail (2% lane, 1% top) | lane 1.37%, top 0.761% | lane run 11, top run 27 | met |
| Slew and capacitance | the cells' limits and the lanes' input limits | none over at either level; top's worst `u_lane2/ctl_depth[1]` at 196.7 ps at SS against the lane's 200 ps | lane run 11, top run 27 | met |
| DRC, LVS | no class of error beyond a stock block's | 0 outside the stock classes; LVS passed at both levels | lane run 11, top run 27 | met |
| Scan shift simulation | every chain, both levels and flat | lane 8 of 8 (lane run 11), top 8 of 8, flat 72 of 72 | lane run 11, top run 27 | met |
| Four-state simulation | no control output unknown after reset | 16 of 16 | lane run 11, top run 27 | met |
| Flat timing | both levels in one timer, each mode and corner | 126 of 126: setup +12.0 ps at SS (`pix_bin[12]` into lane 0), hold +8.1 ps at FF | lane run 11, top run 27 | met |
| Clock-switch simulation | no pulse under 500 ps, settled in 8 slow cycles | untimed simulation of the final netlists 6 of 6 (shortest phase 0.500 ns, settled within 9.246 ns, no pulse made by a switch); distortion of the trees at most 16.23 ps at SS, 37.65 ps derated against the interface's 40 ps budget (`make switch-dcd` 8 of 8); the timed simulation with the layouts' delays 18 of 18 (shortest phase 0.483 ns at SS and 0.493 ns at FF against 0.460 ns allowed, settled within 9.381 ns; the 500 ps target is missed by 17 ps at SS, from the trees' distortion, not from a switch) | lane run 11, top run 27 | not met |

Status
------

Closed: `hcmp_lane` is signed off on lane run 11 (SIGNOFF PASS, 28 passed). The five port faults of release 1.1 are mended at their causes, each with a test that fails on 334dc1c and passes on ed8d274 (run record "Port faults of release 1.1"): `make unbiased` (the random bits), `make rdc` (reset-domain crossings), and the `rescan` and `registers` runs of the bench (`DROPS` over 255 from one lane, `STATUS.SYNC`, `STATUS.RUNNING`). On top run 27 the top keeps release 1.1's verdict, SIGNOFF OPEN, 28 passed, with nothing open but the `tool:` row for `macros`; its die keeps to its area goal (104,523 um2) and the whole block's skew to 100 ps in both functional modes (`make LEVEL=hcmp clock-check` 18 of 18). The clock trees' duty-cycle distortion is within the interface's budget again: `make switch-dcd` 8 of 8, at most 16.23 ps at SS (lane 3 from `clk_tdc_a`), 37.65 ps derated against 40 ps (top run 26: 19.76 ps and 43.39 ps, from the `clk_tdc_b` trunk's routes; release 1.1: 17.0 ps and 38.9 ps). CI passed 13 of 13 steps at commit 09a1f55 (1,303 s on 7 cores).

Open:

* `hcmp:macros` (`tool:` row): the tool compares bounding boxes and counts each staging memory in its lane's notch as an overlap (8); tried again on top runs 24 to 27 with signoff 1.6d. `flow/place/check_overlap.tcl` on the notched outlines finds 0 overlaps. The top can therefore pass no release bar.
* Clock switch: the requirement's 500 ps pulse target is missed in the timed simulation (shortest phase 0.483 ns at SS, as in release 1.1), from the trees' distortion, which the interface allows up to 40 ps of; no phase made by a switch is shorter than the steady ones.
* Only the `clk_tdc_b` trunk has guides of its own. The global router still leads the other trunks' nets into the lanes' clock pins as signals: in top run 27 `trunk_scan_clk_3_0_net` runs 69.1 um on M2, and the `clk_tdc_a` trunk's nets between buffers run on M4. Guides for the `clk_tdc_a` trunk were not tried: by reasoning, not by a run, shorter wires there make the lanes' clocks earlier in `short`, whose pixel inputs have the least setup margin (flat timing +12.0 ps). The guides also leave the global router's usage counting the trunk's old routes.
* Thin margins on top run 27: top hold +6.6 ps at FF in `shift` on `hwdata[30]`, +8.1 ps in `short` and `long`; flat setup +12.0 ps at SS on lane 0's `pix_bin[12]`; the top's worst lane-input slew 196.7 ps against 200 ps.
* The ECO's routing session takes the router's passes over the whole die: 2,483 s for one buffer in top run 27, on its third try, after two that stopped with DRT-1231 on cells that it had not changed.
* `signoff run --release` was not run on these layouts.
* The reset-domain check judges flops that some reset clears; 3,508 data flops that no reset clears are not judged, and Gray coding across a reset rests on the pointer chains' lengths alone. The long statistical run uses the kit cells' functions written in `tb/cells.sv`, not the sign-off command's models.
* The coder-pace bounds in the interface (plane load of 7 cycles, an empty line in at most 3,600 cycles) are derived from the coder's RTL and were not measured.
* The ECO on the routed database checks slew at SS alone.
* The top's sign-off rests on the lanes' Liberty views, and both levels on typical-only memory models, so their figures are estimates.
* `duplicates` lists `rtl/lib/reset_join.sv` against `rtl/lib/reset_sync.sv` (shape), and the ECO's count of router markers against the route stage's (`flow/route/droute.tcl`, shape), besides the pairs listed at release 1.1; building one from the other would change the lane's netlist, or route both levels again.

Changes since release 1.1 (commit 334dc1c): the lanes load their random generators with a count of the windows since the TDC reset; the output queue and the settings transfer take each other domain's reset through two flops on their own clocks; `st_drops` is 16 bits and the top sums the eight counts in two registered chains; `STATUS.SYNC` and `STATUS.RUNNING` cover the cycles that they missed; the interface, lane partition and integration notes state the resulting behaviour; `make rdc` and `make unbiased` join CI; the top's core edges stand one grid step (0.432 um) inside the die instead of four, and its tree stage delays any leaf whose flops arrive more than 20 ps before the mean of the top's flops; the ECO stage steps hold cells and buffers a net over its slew limit on the routed database, and routes the changed nets again; the `clk_tdc_b` trunk is routed on M5 to M7 along guides that the flow writes after global routing.

Changes since release 1.0 (commit 1cf44ab, lane run 9 and top run 16): the lane's timing views carry slew limits on their inputs; placement mirrors cells in a fixed order, so every stage repeats; the tree stage splits nets of over 64 sinks and spread nets of 32 to 64; the pixel inputs' hold is repaired apart at global route; the switch simulation holds one fixed duty-cycle distortion budget of the specification; `make signoff` runs independent steps side by side; the trial flow is gone. The top's sign-off went from SIGNOFF FAIL (`electrical`) to SIGNOFF OPEN with `macros` alone. The history is in `runs/` (run table `runs/index.rst`).

Building and testing
--------------------

`make` builds every stage of both levels from the committed files, the lane first, into `build/LEVEL/`; a stage is redone only when the content of its inputs or settings changes. `SIGNOFF_CLEAN=1 make signoff` builds both levels from nothing, runs the sign-off runs and the project's checks (steps that share no files side by side), and ends with a line of steps passed, time and peak memory. It counts `signoff-hcmp` as failed unless the top gives SIGNOFF PASS. On an idle machine it took 212 minutes with 37.4 GB in use at its peak (release run, before the ECO's routing session, which now adds about 70 minutes at the top), so it needs the machine to itself. `SIGNOFF_RECORD=1` renews the record of the main figures (`runs/signoff.csv`) after a change that moves them.

The test command, which CI runs:

```
make ci
```

It runs the lock comparison, the reference model's self-checks, each level's `signoff run --only lock,design,bench,coverage,mutants`, the lane's flow through placement with `signoff run --early` at both levels, the mutant proofs, the reset-domain check of the top's RTL (`make rdc`) and the long run of the bench (`make unbiased`), and ends with a line `N passed, N failed`. It took 1,303 s on 7 cores, from a clean clone with an empty HOME (commit 09a1f55).

| Target | Result |
|---|---|
| `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` with `LEVEL=hcmp_lane` or `LEVEL=hcmp` | one stage |
| `make LEVEL=hcmp_lane views` | the routed lane's LEF and Liberty per corner for the top |
| `make clock-check`, `flat-timing`, `final-targets`, `layout-digest` | the project's checks on the final layouts, and their checksums |
| `make cases`, `model-check`, `model` | test cases and self-checks of the reference model; the Murphi pipeline model |
| `make switch-sim`, `scan-sim`, `xcheck`, `switch-dcd` | clock-switch, scan shift and four-state simulations; the trees' duty-cycle distortion |
| `make switch-sim-timed`, `switch-sim-timed-negative` | the clock-switch simulation with SDF at SS and FF, and the netlist faults that its assertions must catch (outside CI, hours) |
| `make mutant-proofs` | the formal runs that answer the three mutants no port shows |
| `make rdc`, `make unbiased` | reset-domain crossings of the top's RTL; the bench's statistical run of the random bits with `SEED` unchanged |
| `make handoff`, `handoff-check HANDOFF_DIR=...` | the hand-off views of both levels, and the check of a received hand-off |

Hand-off views
--------------

`make handoff` writes into `build/handoff/hcmp/` and `build/handoff/hcmp_lane/` the GDS, LEF abstract, Liberty at SS, TT and FF (the top's one per mode and corner), the netlists with and without supplies, SPEF per corner, and SDC per mode and corner with the clock insertion at each pin; `build/handoff/manifest.tsv` lists each file with its checksum. On top run 27 and lane run 11 it gave 280 passed, 0 failed in 1,811 s, and its checksums are in run record "Clock trunk guides: top run 27". Those of release 1.1's hand-off are in run record "Release 1.1 run". `doc/integration.rst` is the integrator's guide to that hand-off. None of these files is committed.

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
