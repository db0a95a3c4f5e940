Kurtatsch-HCMP
==============

Kurtatsch-HCMP is the histogram accumulator and bit-plane compressor of a stacked SPAD direct time-of-flight sensor. One block serves the 64 macro-pixels of a line-scanned row: it counts an 8-bit bin timestamp per pixel per cycle into 256-bin histograms, rescales a pixel's histogram without bias when a counter nears its ceiling, and at the end of each line sends the histograms as bit-planes on a 32-bit readout stream that stops at the line's bit budget. It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as eight hardened lanes (`hcmp_lane`, 64 bank SRAMs) and a top (`hcmp`, eight staging SRAMs), and closes in three modes (`short`, `long`, `shift`).

![Routed lane](runs/hcmp_lane_route.png)

Status
------

The design is **not signed off**: the lane is, the top is not. Both levels are built by the flow of commit 83a6d89 with the fixes to `make` and the ECO stage up to commit 3f194c4, and the figures below come from one `make signoff` run (lane run 8 and top run 13), which built the top, ran both sign-off runs and ran every project check: 10 of 14 steps passed in 114 minutes. The lane (`make LEVEL=hcmp_lane` in `build/hcmp_lane`) passes the full `signoff run signoff/hcmp_lane.toml` (SIGNOFF PASS, 28 checks; its figures were recorded in `runs/signoff.csv` by a run with `--record` on the same layout just before). The top (`build/hcmp`) routes without overflow and without router markers since its staging memories stand wholly in the lanes' notches above a 16.2 um south strip (`runs/top_strip.rst`), but misses timing and other checks (`signoff/pending`). Estimates after placement or the tree are marked so; figures at the top rest on the lane's Liberty views and on typical-only memory models, so they are estimates.

RTL freeze: the RTL is frozen at commit 3b198ab (its last change added simulation-only checks to the top; the logic is that of 832d8d5). From here on an RTL change needs a reason from a report, a review row or a failing test.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Clock, slow corner, lane | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off, lane run 8: setup +28.2 ps (`short`), +268.9 ps (`long`); hold +11.2 ps worst over all modes and corners | met |
| Clock, slow corner, top | 1.0 GHz (`short`), 625 MHz (`long`) | sign-off, top run 13: setup -99.2 ps at SS (`short`, 577 of 9,223 endpoints), +132.1 ps (`long`); hold -4.1 ps at FF (1 endpoint); output hold in `shift` -100.9 ps (69 of 169 ports); at global route after repair, estimated: setup +1.4 ps | missed |
| Lane cells | about 24,000 (limit 48,000) | 23,172 synthesized, 26,237 placed and routed | met |
| Top cells | about 17,000 (limit 34,000) | 16,103 synthesized, 21,624 after routing (fillers aside) | met |
| Memories | 72 | 64 banks and 8 staging memories | met |
| `PIXELS` | 6 to 8, planned 8 | 8 | met |
| Sustained event rate | at least 0.99 events per pixel cycle | 0.999 (`test=workload`) | met |
| Coverage | 90% of lines and branches | top 99.6% and 99.3%, lane 99.4% and 99.2% | met |
| SLVT share | at most 32% of cells | lane 12.3% routed; top 7.6% of its own cells, 11.8% with its lanes (27,360 of 231,520 cells) | met |
| Utilization | 54% in lanes, 52% of the top's own area | lane 54.2% routed by the project's check (49.9% by the sign-off figure over the bounding box, 49.6% placed); top 45.3% of its own area routed (42.7% placed): its south strip is 16.2 um high, against the 10.5 um that 52% gives, since the strip's wires need it (`runs/top_strip.rst`) | top missed |
| Channels between lanes | at most 10 um | 2.16 um | met |
| Outline | about 3 : 1 | 523.152 x 204.120 um (2.56 : 1), lanes 63.072 x 185.220 um with a 21.06 x 43.2 um notch | missed |
| Routing layers | lanes M1 to M6, top M1 to M7 | lanes route signals on M2 to M5 and keep M6 for straps; top signals and supplies on M7 or below | met |
| Top global route | no overflow | no overflow (63 s), 0 router markers after detailed routing | met |
| Insertion delay, skew | at most 600 ps and 100 ps | lane alone 442.8 ps and 42.3 ps from its pin at SS; whole block (flat, `make LEVEL=hcmp clock-check`) 767.9 ps at staging memory 4's clock pin and 253.2 ps of skew at SS in `short`; the top's own flops 453.5 to 693.4 ps at SS in the flow's final report | missed |
| Static IR drop | 3% per rail (2% lane, 1% top) | lane 1.47% at 62.7 mW; top 1.28% (VDD) and 1.09% (VSS), worst inside lane 0 | missed at the top |
| Slew | the cells' limits | lane: none over; top: 133 pins at SS, up to 2.43 ns on the `scan_mode` buffer's net; clock slew up to 121.7 ps at TT against 60 ps (26 pins) | missed at the top |
| DRC, LVS | no class of error beyond a stock block's | lane and top: 0 outside the stock classes, LVS passed (the tool traces metal to the cells' pins; the kit has no LVS deck) | met |
| Lane mutants | 26 of 30 and 14 of 20 | 28 of 30 caught, control bar met | met |
| Top mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; survivor 29 has no effect at the ports | met |
| Scan shift simulation | every chain, both levels and flat | on the final netlists of `make signoff`: lane 8 of 8 (four chains of 996), top 8 of 8, flat 72 of 72 (36 chains, 2,590 s) | met |
| Four-state simulation | no control output unknown after reset | RTL and both final netlists: 16 of 16 | met |
| Clock-switch simulation | no pulse under 500 ps, settled in 8 slow cycles, one source per line | on both final netlists: 6 of 6, shortest phase 0.500 ns, settled within 9.246 ns, one source at 24 line starts | met |
| Flat timing | both levels in one timer, each mode and corner, with the drain links | `make flat-timing` on both sign-off runs, 9 sessions: 109 items passed, 8 failed; `short` at SS setup -102.2 ps (605 endpoints, the sequencer's control into the lanes), status -53.0 ps; `shift` output hold -102.5 ps (`irq`); hold -4.1 ps at FF; all 72 drain link items passed | missed |

Open work:

* The top misses timing (`signoff/pending`, `runs/top_strip.rst`). Setup in `short` misses by 99 ps at SS on 577 endpoints. After routing the top's own TDC flops spread over 240 ps at SS, and the hold sessions, which load the fast corner alone because a clock generated inside the top mixes its latencies with both corners loaded, put hold cells of 100 to 127 ps on segments that setup-critical paths share. In `shift` 69 outputs miss hold against the tester's strobe by up to 101 ps. The next step is a top tree with a smaller spread, then hold repair that sees setup at the slow corner.
* Whole-block insertion and skew miss (767.9 ps and 253.2 ps at SS against 600 ps and 100 ps); the lanes' own tree is 442.8 ps from their pin.
* Two top nets have no buffer tree and break the slew limit by up to 2.1 ns: the `scan_mode` port buffer's net (the test multiplexers' selects) and the net of 110 copied clock gates' SE pins. Clock slew reaches 121.7 ps at TT against 60 ps on 26 pins.
* The top's static drop is 1.28% (VDD) and 1.09% (VSS) against its 1%, worst inside lane 0.
* The top's utilization is 45.3% of its own area against 52%: the south strip is 16.2 um high, where 52% gives 10.5 um, since at 11.34 um its global route began with 12,115 overflow and ended only by detours that cost 760 ps. The die is 523.152 x 204.120 um (2.56 : 1); the outline that the utilization targets give is 523.152 x 198.450 um (2.64 : 1). The plan's 3 : 1 is missed either way.
* `hcmp:macros` is a fault of the tool (`tool:` row, tried again with signoff 1.6d): it compares bounding boxes, so each staging memory in its lane's notch counts as an overlap. `flow/place/check_overlap.tcl` on the notched outlines stands in; it finds no overlap on the top's final database.
* The top has no row in `runs/signoff.csv` (`hcmp:record`).
* The ECO stage swaps drivers to SLVT only. Design repair with new buffers and an incremental detailed route was tried and rerouted every net (405,717 markers halfway through its first pass), so slew that only new buffers would fix is left to the earlier stages.
* The lane splits nets of more than 64 sinks after its tree, since their slew read about half as much from placement as once routed; it cost 41 ps of the lane's setup slack (`runs/route_lane_routed.rst`).
* The plan's clock budget (150 ps of trunk, 70 ps of multiplexers, 200 ps of local tree) does not hold; `doc/plan.rst` gives the built figures.
* `duplicates` still lists the top's port list repeated in the testbenches of `tb/`, `scripts/switch_sim` and `scripts/xcheck`.
* `routing`, `drc` and `lvs` passed every item at the top in the `make signoff` run but the pending rows for them, which were then removed. `signoff run signoff/hcmp.toml --only routing,lvs` on the same layout then passed both; `drc` was not run again.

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
