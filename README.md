# jxl_rf

`jxl_rf` is the JPEG XL restoration filter of one image-decoder pipe: Gaborish smoothing followed by the three passes of the edge-preserving filter, on a stream of 36-bit XYB pixels in strips of up to 256 columns. It is built as one flat ASAP7 macro of 259.038 x 164.160 um with six 256x128 line-buffer SRAMs, clocked at 1.06 GHz (943 ps), and takes one pixel every four cycles (265 Mpixel/s, enough for 4K30). A second speed grade, `jxl_rf_fast`, builds the same RTL, outline and pins at 1.15 GHz (870 ps, 287.4 Mpixel/s).

![Placed cells by unit under the SRAM row](runs/img/23_units.png)

Placed cells of the final database of run 23 (commit 3fa75a8) by unit, routing left out: Gaborish green, pass 0 orange, pass 1 purple, pass 2 blue, line buffers, windows and sigma store yellow, control, APB and the pixel ports red, clock, port and repair buffers grey; the SRAMs dark blue with their pin edge in gold, and the two SRAM channels outlined. Written by `openroad -python scripts/layout_picture.py --units DATABASE PICTURE`.

## Status

The design is not signed off. The current RTL mends three defects of the APB side that releases 1.0 and 1.1 carry: a configuration torn by `apb_presetn` close to the end of an apply write, a protocol error cleared by an apply before software could read it (`STATUS.protocol_error` is now write-1-to-clear), and a first `STATUS` read after `apb_presetn` that returned `busy`, `shadow_valid` and `protocol_error` as 0 (design review C1), which the port now avoids by holding `apb_pready` low two more `pclk` cycles. Run 22 laid out the 1.06 GHz grade on that RTL from an empty folder with `make own-checks THREADS=8`, with the routing stage's global route assigning layers by resistance (commit e7ca6d1), after a first call whose pass 0 clock tree read -299.8 ps of setup on the global routes without it (run record 22). Its sign-off run failed the slew check on three loads of a pass 0 channel register (322.3 ps against 320 ps at SS). Commit 3fa75a8 gives the ECO's slew rounds a 5% margin, and run 23 rebuilt the grade from the ECO on, over run 22's earlier stages, with `make own-checks THREADS=8` and `make signoff-run THREADS=8 SIGNOFF_ARGS=--record` on that commit (run record 23). It ended `SIGNOFF OPEN jxl_rf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record`. Setup is +5.5 ps at SS and hold +8.7 ps at FF; slew, DRC, LVS, IR drop, power, clocks, crossings, equivalence, the three planted faults and the project's own checks pass. The mutants stay at 25 of 30 against a bar of 26, listed in `signoff/pending`. Figures that rest on the SRAM's typical-only model are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 943 ps, WNS >= 0 | +5.5 ps, no endpoint misses | [23](runs/23_eco_slew_margin.rst), 3fa75a8 |
| Hold at SS and FF | WNS >= 0 | +8.7 ps at FF, the worst mode and corner, with the resets timed in shift mode | [23](runs/23_eco_slew_margin.rst), 3fa75a8 |
| Throughput | 265 Mpixel/s | 265.15 Mpixel/s (bench `workload`) | bench, 1c15cf0 |
| Fixed latency | 28 W + 120 cycles | 28 W + 103 to 28 W + 106, 14 cycles of slack at every width | [latency note](doc/latency.rst), 31b228f |
| Placed cells | about 50,000; corrected by trial synthesis to about 106,000 synthesized at N = 3 (plan, Planned size) | 110,805 synthesized (sign-off's count); 113,103 at placement (run 22); 123,781 in the final database, taps and fill not counted | [23](runs/23_eco_slew_margin.rst), 3fa75a8 |
| Outline | rectangle about 1.6:1 at 56% utilization; die at most 42,524 um2 | core 254.718 x 159.840 um, die 259.038 x 164.160 um (42,524 um2, aspect 1.594), fixed in `flow/config.tcl` | [09](runs/09_eco_routed.rst), 67ee020 |
| SLVT share | at most 32% of cells | 0.7% of the final cells | [23](runs/23_eco_slew_margin.rst), 3fa75a8 |
| Window and sigma fanout | at most 24 loads | at most 7 (synthesized netlist) | [02](runs/02_placement.rst), 957067b |
| Scan | 8 chains, clocks not mixed | 8 chains, 11,460 flops; shift simulation on the final database passes on every chain | [23](runs/23_eco_slew_margin.rst), 3fa75a8 |
| Routing | no overflow, no DRC marker, M1 to M7 | 0 overflow; 0 detailed-route violations after the ECO, M2 to M7; no signal wire above 162.467 um | [23](runs/23_eco_slew_margin.rst), 3fa75a8 |
| Bench coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.7% lines, 99.2% branches; 25 of 30 (open); control mutants 100% | [23](runs/23_eco_slew_margin.rst), 3fa75a8 |
| DRC, LVS, IR drop, power | specification limits | pass; IR drop 0.65% on VDD and 0.80% on VSS, power 80.1 mW | [23](runs/23_eco_slew_margin.rst), 3fa75a8 |
| Clock slew | at most 60 ps at TT | 36.6 ps on a pass 0 window register's clock pin, none of 11,464 clock pins over | [23](runs/23_eco_slew_margin.rst), 3fa75a8 |
| Signal slew and capacitance | Liberty limits | no pin over; worst slew 314.6 ps at SS against 320 ps | [23](runs/23_eco_slew_margin.rst), 3fa75a8 |

The table above is the 1.06 GHz grade's. The 1.15 GHz grade (`GRADE=fast`, below) is not signed off either, and has not been built on the current RTL. In run 19, on the RTL of releases 1.0 and 1.1, one call of `make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record` built it from an empty folder on commit 2b35b26 in 4 h 7 min, and its sign-off run ended `SIGNOFF OPEN jxl_rf_fast (not signed off)` with only the mutants open. The call itself failed on one of the project's own checks: the grade's LEF abstract blocks up to 163.949 um where release 1.0's blocks up to 162.467 um (below).

| Target, 1.15 GHz grade | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 870 ps, WNS >= 0 at sign-off; within -43 ps after the clock tree | +4.3 ps at sign-off, no endpoint misses; -22.1 ps after the clock tree with hold buffers in; -33.5 ps after routing, before the ECO | [19](runs/19_fast_clean_build.rst), clean build of 2b35b26 |
| Hold at SS and FF | WNS >= 0 | +9.9 ps, shift mode at FF, the worst mode and corner | [19](runs/19_fast_clean_build.rst), 2b35b26 |
| Throughput | at least 287.0 Mpixel/s | 287.4 Mpixel/s (bench `workload` at 870 ps) | [19](runs/19_fast_clean_build.rst), 2b35b26 |
| SLVT share | at most 32% of cells | 1.6% of the final cells | [19](runs/19_fast_clean_build.rst), 2b35b26 |
| DRC, LVS, slew, IR drop, power | specification limits | pass; IR drop 0.93% on VDD and 1.10% on VSS, power 86.2 mW; no pin over the slew limit | [19](runs/19_fast_clean_build.rst), 2b35b26 |
| Same footprint as release 1.0 | LEF abstract equal in size, pins and blockages | size and pins equal; blockages reach 163.949 um against 162.467 um (fails) | [19](runs/19_fast_clean_build.rst), 2b35b26 |
| Everything else | as for the 1.06 GHz grade | passes in the same sign-off run, but the mutants | [19](runs/19_fast_clean_build.rst), 2b35b26 |

Closed:

- Setup, hold, clock and signal slew, capacitance, port buffers, DRC, LVS, IR drop and power on the final database of run 23, built on the current RTL: run 22 from an empty folder up to routing, run 23 from the ECO on.
- The clock slew miss of run 20: the routing stage gives the clock pins over 45 ps on the global routes buffers of their own, since the clock tree's placement estimates missed the routed slew of a channel leaf and of two root nets (plan, Routing and the ECO; run record 21).
- The slew miss of run 22, three loads of a pass 0 channel register at 322.3 ps: the ECO's slew rounds judge against a limit 5% below the cells' own (run records 22 and 23).
- The three APB defects of releases 1.0 and 1.1. `make reset-paths` (in CI) fails where a register without reset, or one that the other clock domain reads, takes a value through an asynchronously asserted reset. The bench run `protocol_error` fails where an apply clears the protocol error, and where a `STATUS` read that completes after `apb_presetn` does not return what the core holds. Each fails on the old RTL, and each defect is planted as a sign-off fault. The sign-off runs of runs 22 and 23 caught all three.
- The abstract of a new layout: both grades keep signal wires at or below 162.467 um, the top of release 1.0's abstract, and write its blockages to that height. The abstracts of runs 20 to 23 equal release 1.0's in size, pins and blockages (run records 20 to 23).
- The slew miss of run 11: the ECO splits every net of 32 loads or more within 35% of the slew limit before its second routing (plan, Routing and the ECO).
- Setup, hold, slew, port buffers, DRC, LVS, IR drop, power and throughput of the 1.15 GHz grade on the final database of run 19, made by one call of `make signoff GRADE=fast` from an empty folder: setup from -197.8 ps after routing in run 16b to +4.3 ps at sign-off, with resistance-aware global routing keeping the leaf clock nets off M2 and M3 (run records 18 and 19).
- The outline is fixed, and the floorplan check holds it to the frozen figures and the die-area goal.
- The hand-off views are built by `make views` and read back by the tool that uses each.
- In shift mode both resets are timed as the tester's inputs, with setup and hold.
- The exceptions are broken down by mode, and no register D pin, SRAM pin or output port is timed only under one (run record 10).
- The clock insertion delay and skew are measured and in the integration notes (run 12).
- CI within its 20-minute aim: a rehearsal on a fresh clone with an empty HOME passed in 1,141 s, with CI's own global placement without the timing-driven passes (run record 14).

Open, each with its figure in `signoff/pending` or in its run record:

- Mutants: 25 of 30 caught against a bar of 26, and 83.3% against 85% at a release (run record 10 lists the attempts). The fast grade has the same RTL and bench, so the same draw and survivors, under its own row `jxl_rf_fast:mutants:all`.
- Release 1.0 is not signed off (below).
- The ECO's split step of the 1.06 GHz grade does not judge the slack of the net that feeds the copy it makes: in runs 12 and 13 one copy took 13 ps from the path from `pix_out_ready` into the output stage, then the worst setup path at +11.0 ps (run record 13). In run 22 that path read 11.5 ps (`make worst-paths`), the sixth worst setup path; in run 23 it is not among the ten worst (above 10.2 ps). The fast grade's ECO judges it (`eco_split_input_slack`).
- The database of run 23 was built by two calls, run 22's up to routing and run 23's from the ECO on; no single call from an empty folder has built it.
- The 1.15 GHz grade has not been built on the current RTL, with the keep-out above the core, the routing stage's clock pin step or the ECO's slew margin. Its last build, run 19, blocks every layer of its abstract up to 163.949 um against release 1.0's 162.467 um, from 70 signal nets routed above the core's top edge (run record 19).
- Release 1.1 is recorded but not signed off: its release run fails on the mutants (below).
- The ECO stage's report line after the edits read -5,805.4 ps of setup in run 19's session, while a separate session on the stage's saved database read +5.2 ps (run record 19); the cause of the in-session figure was not traced. In run 20 the same line read +9.5 ps with 24 nets split, as many as in run 19, in run 21 +6.2 ps with 23, and in runs 22 and 23 +7.8 ps with 24.
- The scan chains carry 9,417 hold cells in the 1.06 GHz grade (run record 15) and 9,238 after the clock tree in the fast grade (run record 19). The chains are stitched by placement, and over 99.7% of their hops are 20 um long or less, so no placement order removes those cells: they come from the hold margin and from clock skew between neighbours. No order by clock arrival is written.
- The timing-driven global placement of the 1.06 GHz grade weighs its nets by a worst slack of -5 ns, that of the eight APB inputs that load no cell, so, going by the placer's options and its log, its real paths get little extra weight (run record 16). The 1.06 GHz grade still places with it, runs 20 to 23 included; the fast grade leaves those inputs untimed during global placement.
- The ECO stage lays every wire again, because routing with the old wires kept stopped at a pin without access (DRT-1231) and the cause was not found (plan, Routing and the ECO). A metal-only change after release would not keep the frozen wires.

## Release 1.0

Release 1.0 is recorded but not signed off. Its RTL has the three APB defects that the current RTL mends (Status).

- Release commit: f1fb6d1 for the RTL, constraints and flow. The commits after it change only documents, run records, the record of figures and the pending list.
- Release database: the final database of the clean build of run 12, which gives the figures above (run record 12).
- `signoff run --release -j 8` on that database, on commit fa898ce with the renewed record, took about 40 minutes and ended `SIGNOFF FAIL jxl_rf (not signed off): 28 passed; failed: mutants`. Every other check passed, the record comparison among them.
- Open: the mutants, 83.3% (25 of 30) against the release bar of 85%. The survivors are 5, 9, 11, 19 and 21, with their causes in `signoff/pending`; run record 10 gives the attempts to catch them. The other open items above also stand.
- `make signoff` on a clean checkout of commit 194aae2 or 25f1c64 rebuilds the released design; later commits change the RTL and the flow. Run 13 did so in one call from an empty folder, in 5 h 20 min at 8 threads, and repeated run 12. Run 17 did so again on commit 25f1c64, after the speed grades were added, in two calls of the same command (the first was ended with its session during the ECO), and repeated run 13 stage for stage; a build of commit ad1fca1 to the clock tree also equals run 13 (run record 17).

## Release 1.1

Release 1.1 adds the 1.15 GHz grade, `jxl_rf_fast`, of the same RTL, outline and pins as release 1.0. It is recorded but not signed off. Its RTL is release 1.0's, with the same three APB defects.

- Commit: 2b35b26 for the RTL, constraints and flow of the 1.15 GHz grade. The 1.06 GHz grade was last rebuilt in full on commit 25f1c64 and to the clock tree on ad1fca1, both equal to release 1.0 (run record 17); the flow changes after ad1fca1 are comments and settings that stay off for that grade, and it has not been rebuilt on 2b35b26.
- Commit 0a23105, after it, adds the fast grade's routing keep-out above the core and the abstract's blockage height (open items below), so a build of the fast grade on later commits is not release 1.1's database; none has been built yet.
- Database: the final database of run 19, one call of `make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record` from an empty folder (run record 19).
- `signoff run signoff/jxl_rf_fast.toml --release -j 8` on that database, on commit 94cdb86 with the grade's figures in `runs/signoff.csv`, took 1,833 s and ended `SIGNOFF FAIL jxl_rf_fast (not signed off): 28 passed; failed: mutants`. Every other check passed, the record comparison among them (17 of 17 figures).

| Target, release 1.1 | 1.06 GHz grade | 1.15 GHz grade |
|---|---|---|
| `clk` | 943 ps | 870 ps |
| Setup WNS at SS | +11.0 ps | +4.3 ps |
| Hold WNS, worst mode and corner | +8.6 ps | +9.9 ps |
| Throughput | 265.15 Mpixel/s | 287.4 Mpixel/s |
| Power, bench workload | 79.9 mW | 86.2 mW |
| IR drop, VDD / VSS | 0.73% / 0.90% | 0.93% / 1.10% |
| SLVT share | 0.7% | 1.6% |
| Run, commit | [13](runs/13_one_call_build.rst), 194aae2 | [19](runs/19_fast_clean_build.rst), 2b35b26 |

Open items of release 1.1, each with its best figure and cause:

- Mutants, both grades: 25 of 30 caught, 83.3% against the release bar of 85%. The survivors 5, 9, 11, 19 and 21 changed no port in any case tried; their causes are in `signoff/pending`, and run record 10 gives the attempts.
- The fast grade's abstract: blockages up to 163.949 um against release 1.0's 162.467 um, from 70 signal nets routed above the core's top edge over two SRAM columns, so the grades do not yet drop into the same place (run record 19). The flow's keep-out held through detailed routing and the ECO in the 1.06 GHz grade's run 20, but has not been built in this grade (run record 20).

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

It first checks that the two speed grades describe the same design at their two periods (`scripts/check_grades.py`), and runs the reset path check (`make reset-paths`, `scripts/check_reset_paths.py`) on the RTL. It then runs the sign-off checks of the RTL and bench with coverage and mutants (`signoff run signoff/jxl_rf.toml --only lock,design,bench,coverage,mutants`) beside the flow to CI's own global placement with the scan chains stitched (`make ci-global-place`, in `build/jxl_rf/ci_global_place/`). That placement leaves out the two timing-driven passes of the build's stage, which take most of its half hour, since no check that CI runs judges slack. It then runs `signoff run --early` on that database, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, the floorplan check (`scripts/check_floorplan.tcl`, which at global placement leaves out only the check that the SRAM channels hold no other cells, since detailed placement clears them) and the fanout and SLVT checks, and prints the time of each step.

## Speed grades

`GRADE` selects one of two grades of the same RTL, outline and pins:

| `GRADE` | Grade | `clk` | Sign-off configuration | Design description | Build folder |
|---|---|---|---|---|---|
| empty | 1.06 GHz, release 1.0 | 943 ps | `signoff/jxl_rf.toml` | `design.json` | `build/jxl_rf/` |
| `fast` | 1.15 GHz | 870 ps | `signoff/jxl_rf_fast.toml` | `design_fast.json` | `build/jxl_rf_fast/` |

Both configurations include `signoff/jxl_rf_common.toml`. The SDCs, synthesis and the project's own timing scripts take the `clk` period from `CLK_PERIOD_PS`, which make exports from the grade and the fast grade's functional mode sets in its `vars`; where it is unset, the functional SDC takes 943 ps. For example, `make signoff GRADE=fast` builds and signs the fast grade.

The stages are `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `route`, `eco`, `eco-vt`, `finish` and `views`; each saves its database in `build/NAME/STAGE/` (NAME is `jxl_rf` or `jxl_rf_fast`) and is redone when the content of its inputs changes. Between global and detailed routing, the routing stage gives the clock pins of registers and clock gates whose slew at SS exceeds 45 ps on the global routes a clock buffer of their own (`clock_pin_*` in `flow/route.tcl`). The ECO stage (`flow/eco.tcl`, settings in `flow/config_eco.tcl`) fixes the last setup, hold, slew and port-buffer misses on the routed database, splits nets of many loads that lie near the slew limit, and lays every wire again from the guides; the Vt stage (`flow/eco_vt.tcl`) then gives SLVT twins, which keep outline, pins and wires, to drivers that routing left over the slew limit and to the logic of paths that it left below 5 ps of setup slack. `make views` writes the hand-off into `build/NAME/views/`: GDS, LEF abstract, netlist, Liberty at SS and FF, SPEF, the resolved SDC of each mode and the scan chain description, and reads each back (`flow/views_check.tcl`).

`make signoff` builds to GDS and runs the whole sign-off beside the views and the project's own checks: the floorplan check on the placed database, fanout and SLVT share, the scan shift simulation on the final database (`scripts/scan_shift.py`), the reset path check, the four-state simulation, the latency note, the clock figures (`make clock-figures`), the worst paths (`make worst-paths`), the exception breakdown (`make exception-cover`) and the LEF footprint against release 1.0's (`make lef-footprint`). The sign-off configuration plants three faults, the defects of `tests/faults/`, which the reset path check and the bench must catch. `make vectors` rewrites the bench vectors from the model, and `python3 -m pytest model` tests the model. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

`build/` holds every generated file and may be a link to a cache folder.
