# jxl_rf

`jxl_rf` is the JPEG XL restoration filter of one image-decoder pipe: Gaborish smoothing followed by the three passes of the edge-preserving filter, on a stream of 36-bit XYB pixels in strips of up to 256 columns. It is built as one flat ASAP7 macro of 259.038 x 164.160 um with six 256x128 line-buffer SRAMs, clocked at 1.06 GHz (943 ps), and takes one pixel every four cycles (265 Mpixel/s, enough for 4K30).

![Placed cells by unit under the SRAM row](runs/img/09_units.png)

Placed cells of the final database of run 09 (commit 67ee020) by unit, routing left out: Gaborish green, pass 0 orange, pass 1 purple, pass 2 blue, line buffers, windows and sigma store yellow, control, APB and the pixel ports red, clock, port and repair buffers grey; the SRAMs dark blue with their pin edge in gold, and the two SRAM channels outlined. Written by `openroad -python scripts/layout_picture.py --units DATABASE PICTURE`.

## Status

The design is not signed off. The last full sign-off (run 09, final database of commit 67ee020) ended SIGNOFF OPEN with only the mutants open. The closure commit c482a7c fixes the outline at the figures of that database and times the resets as the tester's inputs in shift mode; on that database its sign-off also ends SIGNOFF OPEN with only the mutants open, and the die-area goal passes (run record 10). One clean `make signoff` of it (commit e49d78e, run record 11) built every stage from an empty folder and failed sign-off's slew check at FF: 18 loads of one 111-load net reach 328.9 ps against 320 ps, because the ECO routes every net again after judging slew on the old wires. It ended SIGNOFF FAIL on that slew check alone, with the mutants open as listed. Setup (+14.1 ps at SS), hold (+7.6 ps at FF), DRC, LVS, IR drop, power and the project's own checks pass on it. Figures that rest on the SRAM's typical-only model are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 943 ps, WNS >= 0 | +14.1 ps, no endpoint misses | [11](runs/11_clean_build.rst), clean build of e49d78e |
| Hold at SS and FF | WNS >= 0 | +7.6 ps at FF, the worst mode and corner, with the resets timed in shift mode | [11](runs/11_clean_build.rst), clean build of e49d78e |
| Throughput | 265 Mpixel/s | 265.15 Mpixel/s (bench `workload`) | bench, 1c15cf0 |
| Fixed latency | 28 W + 120 cycles | 28 W + 103 to 28 W + 106, 14 cycles of slack at every width | [latency note](doc/latency.rst), 31b228f |
| Placed cells | about 50,000; corrected by trial synthesis to about 106,000 synthesized at N = 3 (plan, Planned size) | 106,475 synthesized; 116,287 at placement; 127,949 in the final database besides fill | [01](runs/01_trial_synthesis.rst), [09](runs/09_eco_routed.rst) |
| Outline | rectangle about 1.6:1 at 56% utilization; die at most 42,524 um2 | core 254.718 x 159.840 um, die 259.038 x 164.160 um (42,524 um2, aspect 1.594), fixed in `flow/config.tcl` | [09](runs/09_eco_routed.rst), 67ee020 |
| SLVT share | at most 32% of cells | 0.7% of the final cells | [11](runs/11_clean_build.rst), e49d78e |
| Window and sigma fanout | at most 24 loads | at most 7 (synthesized netlist) | [02](runs/02_placement.rst), 957067b |
| Scan | 8 chains, clocks not mixed | 8 chains, 11,450 flops; shift simulation on the final database passes on every chain | [11](runs/11_clean_build.rst), e49d78e |
| Routing | no overflow, no DRC marker, M1 to M7 | 0 overflow; 0 detailed-route violations after the ECO, M2 to M7 | [09](runs/09_eco_routed.rst), 67ee020 |
| Bench coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.7% lines, 99.2% branches; 25 of 30 (open) and 20 of 20 | [10](runs/10_closure.rst), a235ef0 |
| DRC, LVS, IR drop, power | specification limits | pass; IR drop 0.90%, power 79.9 mW; slew at FF fails on 18 pins (328.9 ps against 320 ps) | [11](runs/11_clean_build.rst), clean build of e49d78e |

Closed:

- Setup, hold, slew, port buffers, DRC, LVS, IR drop and power on the final database of run 09.
- The outline is fixed, and the floorplan check holds it to the frozen figures and the die-area goal.
- The hand-off views are built by `make views` and read back by the tool that uses each.
- In shift mode both resets are timed as the tester's inputs, with setup and hold.
- The exceptions are broken down by mode, and no register D pin, SRAM pin or output port is timed only under one (run record 10).
- The clock insertion delay and skew are measured and in the integration notes.

Open, each with its figure in `signoff/pending` or in run record 10:

- Mutants: 25 of 30 caught against a bar of 26.
- Slew at FF on the clean build: 18 pins at up to 328.9 ps against 320 ps, on one net that the ECO's second routing lengthened (run record 11). The fix goes into the ECO stage, followed by a run from that stage.
- Release 1.0 is not made, since the clean build does not pass. `signoff run --release` on run 09's database failed only on the mutants, whose bar is 85% at a release (83.3%). The flow routes the block in detail twice, and the whole build takes about six hours at 8 threads.
- The ECO stage lays every wire again, because routing with the old wires kept stopped at a pin without access (DRT-1231) and the cause was not found (plan, Routing and the ECO). A metal-only change after release would not keep the frozen wires.
- CI runs the flow to global placement, and its timing-driven global placement alone takes about 33 minutes, so CI stays above the aim of 20 minutes (run record 10).

## Release 1.0

Release 1.0 is not made. The clean build of commit e49d78e fails slew at FF (run record 11), so its database cannot be released. `signoff run --release` on run 09's database failed only on the mutants, 83.3% against the release bar of 85%. The release waits for the ECO fix of the slew miss and a release run on the rebuilt database. The mutants stay open as listed.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, strips, pipeline, clocks, floorplan, planned size, routing and the ECO |
| `doc/interface.rst` | ports, registers and what is seen at them |
| `doc/integration.rst` | notes for the parent: pins, supplies, clocks with measured insertion delay, resets, programming, test, latency |
| `doc/model.rst` | how to run the fixed-point model |
| `doc/latency.rst` | the measured latency for each strip width |
| `doc/verification.rst`, `doc/design_review.rst` | the verification plan and the design review table |
| `runs/runs.rst` | the table of runs, with a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off. The flow also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). No kit file is kept in the repository.

## Build and test

The test command, which CI runs, is:

    make test

It runs the sign-off checks of the RTL and bench with coverage and mutants (`signoff run signoff/jxl_rf.toml --only lock,design,bench,coverage,mutants`) beside the flow to global placement with the scan chains stitched, then `signoff run --early` on that database, the floorplan check (`scripts/check_floorplan.tcl`, which at global placement leaves out only the check that the SRAM channels hold no other cells, since detailed placement clears them) and the fanout and SLVT checks, and prints the time of each step.

The stages are `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `route`, `eco`, `eco-vt`, `finish` and `views`; each saves its database in `build/jxl_rf/STAGE/` and is redone when the content of its inputs changes. The ECO stage (`flow/eco.tcl`, settings in `flow/config_eco.tcl`) fixes the last setup, hold, slew and port-buffer misses on the routed database and lays every wire again from the guides; the Vt stage (`flow/eco_vt.tcl`) then gives SLVT twins, which keep outline, pins and wires, to drivers that routing left over the slew limit. `make views` writes the hand-off into `build/jxl_rf/views/`: GDS, LEF abstract, netlist, Liberty at SS and FF, SPEF, the resolved SDC of each mode and the scan chain description, and reads each back (`flow/views_check.tcl`).

`make signoff` builds to GDS and runs the whole sign-off beside the views and the project's own checks: the floorplan check on the placed database, fanout and SLVT share, the scan shift simulation on the final database (`scripts/scan_shift.py`), the four-state simulation, the latency note, the clock figures (`make clock-figures`), the worst paths (`make worst-paths`) and the exception breakdown (`make exception-cover`). `make vectors` rewrites the bench vectors from the model, and `python3 -m pytest model` tests the model. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

`build/` holds every generated file and may be a link to a cache folder.
