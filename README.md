# jxl_rf

`jxl_rf` is the JPEG XL restoration filter of one image-decoder pipe: Gaborish smoothing followed by the three passes of the edge-preserving filter, on a stream of 36-bit XYB pixels in strips of up to 256 columns. It is built as one flat ASAP7 macro with six 256x128 line-buffer SRAMs, clocked at 1.06 GHz (943 ps), and takes one pixel every four cycles (265 Mpixel/s, enough for 4K30).

![Placed layout](runs/img/02_place.png)

The design is not signed off. The table gives each target of the specification against the latest measured result. Every figure names the run record in `runs/` that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, with OCV | 943 ps, WNS >= 0 | placed: WNS -0.02 ps, TNS -0.02 ps | [02](runs/02_placement.rst) |
| Throughput | 265 Mpixel/s | 265.15 Mpixel/s (bench `workload`) | [02](runs/02_placement.rst) |
| Fixed latency | 28 W + 120 cycles | 14 cycles of slack (bench, every paced run) | [02](runs/02_placement.rst) |
| Placed cells | about 50,000 | 116,570 with 4,883 taps (placed) | [01](runs/01_trial_synthesis.rst), [02](runs/02_placement.rst) |
| Starting utilization | 56% | 55.95% at the floorplan, core 255.3 x 159.8 um | [02](runs/02_placement.rst) |
| SLVT share | at most 32% of cells | 0% (placed) | [02](runs/02_placement.rst) |
| Window and sigma register fanout | at most 24 loads | see run record | [02](runs/02_placement.rst) |
| Hold at FF, routing, DRC, LVS, IR drop, power | specification limits | not run yet | |

What is open is listed in `signoff/pending`, each item with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`), integration notes, the verification plan and the design review table |
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/sim/` holds the project's own simulation models of the SRAM and clock-gate cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact fixed-point model in Python and the generator of the bench vectors |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the settings in `flow/config.tcl` |
| `scripts/` | the project's own checks (floorplan, fanout, SLVT share) and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off. The flow also uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 kit of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). No kit file is kept in the repository.

## Build and test

The test command, which CI runs, is:

    make test

It runs the sign-off checks of the RTL and bench (`signoff run signoff/jxl_rf.toml --only lock,design,bench`), the flow through placement, `signoff run --early` on the placed database, and the floorplan check. Single stages are `make synth`, `make floorplan`, `make pdn` and `make place`. A stage is redone when the content of its inputs changes. `make vectors` rewrites the bench vectors from the model, and `python3 -m pytest model` tests the model.

`build/` holds every generated file and may be a link to a cache folder.
