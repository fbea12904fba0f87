# jxl_rf

`jxl_rf` is the JPEG XL restoration filter of one image-decoder pipe: Gaborish smoothing followed by the three passes of the edge-preserving filter, on a stream of 36-bit XYB pixels in strips of up to 256 columns. It is built as one flat ASAP7 macro with six 256x128 line-buffer SRAMs, clocked at 1.06 GHz (943 ps), and takes one pixel every four cycles (265 Mpixel/s, enough for 4K30).

![Routed layout, M3 to M7](runs/img/09_final.png)

The design is not signed off. The table gives each target of the specification against the latest measured result, with the run record in `runs/` that made it. Figures that rest on the SRAM's typical-only model are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 943 ps, WNS >= 0 | sign-off on the final database after the ECO: WNS +10.4 ps, no endpoint misses | [09](runs/09_eco_routed.rst), 67ee020 |
| Hold at SS and FF | WNS >= 0 | sign-off on the final database after the ECO: +6.6 ps at FF, the worst mode and corner | [09](runs/09_eco_routed.rst), 67ee020 |
| Throughput | 265 Mpixel/s | 265.15 Mpixel/s (bench `workload`) | bench, 1c15cf0 |
| Fixed latency | 28 W + 120 cycles | 28 W + 103 to 28 W + 106, 14 cycles of slack at every width and in every paced bench run | [latency note](doc/latency.rst), 31b228f |
| Placed cells | about 50,000 | 116,287 at placement; 126,924 after the clock tree with its hold buffers, taps included (run 07); 127,949 in the final database besides fill | [09](runs/09_eco_routed.rst), 67ee020 |
| Starting utilization | 56% | 55.95% at the floorplan | [02](runs/02_placement.rst), 957067b |
| Outline | rectangle about 1.6:1 | core 255.312 x 159.840 um, die 259.632 x 164.160 um (1.597) | [02](runs/02_placement.rst), 957067b |
| SLVT share | at most 32% of cells | 1.1% of the final cells | [09](runs/09_eco_routed.rst), 67ee020 |
| Window and sigma fanout | at most 24 loads | at most 7 (synthesized netlist) | [02](runs/02_placement.rst), 957067b |
| Scan | 8 chains, clocks not mixed | 8 chains, 11,450 flops, shift simulation on the final database passes on every chain | [09](runs/09_eco_routed.rst), 67ee020 |
| Routing | no overflow, no DRC marker, M1 to M7 | 0 overflow at the full global route (run 07); 0 detailed-route violations after the ECO, M2 to M7; signoff routing and drc pass | [09](runs/09_eco_routed.rst), 67ee020 |
| Bench coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.7% lines, 98.4% branches; 25 of 30 and 20 of 20 (open) | CI, 163acbe |
| DRC, LVS, IR drop, power, full sign-off | specification limits | drc, lvs, ir, power (80.0 mW), slack and electrical pass; the full run ends SIGNOFF OPEN, with only mutants open against its pending row | [09](runs/09_eco_routed.rst), 67ee020 |

What is open is listed in `signoff/pending`, each item with its figure.

## RTL freeze

We propose to freeze the RTL at commit 6ddfbc2. The outline that 56% utilization gives for its scan netlist at 1.6:1, measured by the floorplan stage of the CI run of that commit, is a core of 254.718 x 159.840 um (40,717 um2, aspect 1.594) with 2.16 um margins, a die of 259.038 x 164.160 um (42,524 um2). The same run placed the design at WNS -2.1 ps, TNS -3.9 ps at SS. The derivation is in the plan, Floorplan.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), integration notes, the verification plan and the design review table |
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/sim/` holds the project's own simulation models of the SRAM and clock-gate cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact fixed-point model in Python and the generator of the bench vectors |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `constraints/` | SDC of the functional and scan-shift modes, and the flow's own SDC with the test inputs free |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the settings in `flow/config.tcl` |
| `scripts/` | the project's own checks (floorplan, fanout, SLVT share) and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the sign-off figures written by `signoff run --record` |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off. The flow also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). No kit file is kept in the repository.

## Build and test

The test command, which CI runs, is:

    make test

It runs the sign-off checks of the RTL and bench with coverage and mutants (`signoff run signoff/jxl_rf.toml --only lock,design,bench,coverage,mutants`) beside the flow through placement, then `signoff run --early` on the placed database, the floorplan check, and the fanout and SLVT checks. Single stages are `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`, `make eco`, `make eco-vt`, `make finish` and `make views`. The ECO stage (`flow/eco.tcl`, settings in `flow/config_eco.tcl`) works on the routed database with the parasitics extracted from it: it gives SLVT cells to the worst setup paths, upsizes the drivers of nets over the slew limit, buffers input ports that have no buffer and puts delay cells ahead of hold endpoints, then redoes the global route of the nets whose pins changed and lays every net again from the guides, since detailed routing with the old wires kept stopped at flops without pin access (run record 08). The Vt stage (`make eco-vt`, `flow/eco_vt.tcl`) then gives the SLVT twin to the drivers of nets that routing left over the slew limit; a twin keeps the outline, the pins and the wires. `make finish` reads its database. `make signoff` builds to GDS and runs the whole sign-off with the project's own checks (`make scan-shift`, `make four-state`, `make latency-note`). A stage is redone when the content of its inputs changes. `make vectors` rewrites the bench vectors from the model, and `python3 -m pytest model` tests the model.

`build/` holds every generated file and may be a link to a cache folder.
