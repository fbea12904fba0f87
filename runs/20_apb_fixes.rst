The 1.06 GHz grade laid out again with the APB fixes
====================================================

Two defects of the APB side were mended in the RTL (commits b6f3776 and eab546f):

- ``apb_presetn`` asserting close to the ``pclk`` edge that ends an apply write reached the load enable of the transfer copy (188 flops, no reset) and the set term of the request through combinational logic from the asynchronously asserted APB reset. Part of the copy could keep the old configuration while the request was still set, and the idle core then took the torn copy. The apply strobe is now a flop, and the copy and the request load from it.
- ``protocol_error`` was cleared by ``apply_take``, so an apply written during a strip that ended off column W-1 cleared the bit as soon as the strip had drained, before software could read it. The bit is now cleared only by writing 1 to ``STATUS`` bit 3, or by ``rst_n``, through a request and acknowledge handshake.

``scripts/check_reset_paths.py`` (``make reset-paths``, in CI) walks the data and enable cones of every storage cell in the flattened RTL. On the RTL of 0d8b1e8 it named 28 registers that take a value through an asynchronously asserted reset other than by their own reset term, among them the transfer copy and request. After the first mend it still named eight: the input register and the output FIFO, whose load enables ran through the port handshakes gated by the core reset, and ``protocol_error``, through ``run``. Those were mended in eab546f, and the check passes with no exemption. The bench run ``protocol_error`` fails on the old RTL (``STATUS 00000004 once the apply written during A was taken: protocol_error 1 expected``) and passes on the new. Both defects are planted as sign-off faults, and ``signoff run --only faults`` catches both.

The RTL adds 8 flops (11,458 scan flops against 11,450). Synthesis of the new RTL gave 111,056 cells and 21,746.2 um2, against 109,533 cells and 21,633.0 um2 for the RTL of 0d8b1e8 in the same session (+1.4% cells, +0.5% area). The extra cells are spread over most cell types (AO21 +214, AND3 +97, AND2 +75), so they come from the mapping of a changed netlist as a whole. They were not traced further.

The build
---------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty build folder in a fresh clone, in three calls of the same command in the same folder:

1. On commit eab546f, from 01:09 UTC: synthesis to placement, and the first minutes of the clock tree.
2. On commit 402d6f3, from 01:33 UTC, after the call was stopped to take the keep-out above the core for this grade too (below): the clock tree to the views, and most of the sign-off run, which failed setup by 2.9 ps (below).
3. On commit d2f2141, from 04:03 UTC, after the Vt stage gained setup rounds: the Vt stage to the end.

The commits between eab546f and d2f2141 change the testbench, documents, sign-off configuration, ``flow/config_late.tcl`` and ``flow/eco_vt.tcl``. Each call redid only the stages whose inputs had changed, by their content keys. During the first call the machine also ran a sign-off run of the RTL groups with the mutants (4 jobs), a CI rehearsal (455 s, passed) and checks of a few minutes each. During the other two it ran only sessions of under two minutes, one of them the scratch Vt session below.

============= ======== ===============================================================================
Stage         Time (s) Result
============= ======== ===============================================================================
synth         110      111,056 cells
floorplan     23
pdn           69
global_place  999      the stage's report -105.6 ps WNS, -1,220.3 ps TNS at SS
place         99       -3.1 ps WNS and TNS at SS (run 13: -3.5 ps, -10.4 ps)
cts           1,289    setup WNS -10.5 ps at SS; hold +20.0 ps at FF
route         3,624    setup +9.5 ps at SS; hold +24.2 ps at SS, +6.3 ps at FF; no overflow, no violation; detailed router peak 38.9 GB
eco           3,354    setup -2.9 ps at SS (TNS -7.1 ps), hold +6.7 ps at FF, 0 detailed-route violations
eco_vt        78       2 drivers to SLVT for slew, 69 cells to SLVT for setup; setup +14.7 ps, hold +6.7 ps
finish        34       the keep-out's 6 obstructions taken out
views         376      views written and read back; the LEF footprint equals release 1.0's
own checks    190      every check passed (below)
signoff run   1,204    ``SIGNOFF FAIL jxl_rf (not signed off): 27 passed; failed: clocks; open: mutants``
============= ======== ===============================================================================

The stage times are about half of run 13's up to the clock tree (global placement 999 s against 2,085 s, the clock tree 1,289 s against 2,919 s). The machine was not shared in either run; the cause was not looked into.

The keep-out above the core
---------------------------

The fast grade's run 19 had 70 signal nets in the band between the core's top edge (162.0 um) and the die's (164.16 um), so its abstract blocked up to 163.949 um against release 1.0's 162.467 um. A new layout of the 1.06 GHz grade could do the same, so commit 402d6f3 makes the keep-out and the abstract's blockage height settings of both grades. The routing stage printed ``top keep-out: 6 layers blocked from 162.467 um to the die's top edge``, global routing ended without overflow at 786,150 um, and the finish stage ``top keep-out: 6 obstructions taken out``. This is the first build in which the keep-out went through detailed routing and the ECO. The LEF footprint check passed: ``build/jxl_rf/views/jxl_rf.lef matches runs/13_lef_footprint.txt: size, 191 pins and blockages``, so the new macro drops into release 1.0's place.

Routing and the ECO
-------------------

Global routing ended without overflow after 4 extra iterations. Repair at global route found 386 endpoints below 0 (-44.3 ps at ``u_pass0.out_pixel[7]/D``) and ended at +0.02 ps with 352 cells resized (282 of them to another Vt), and 78 hold buffers went in. Detailed routing took 48 minutes (violations after each iteration: 20,346, 2,051, 1,207, 14, 2, 2 and 0), and the routed database has 600,688 um of wire. With the extracted parasitics the stage read +9.5 ps setup at SS and +6.3 ps hold at FF.

The ECO found no endpoint below its 5 ps margin, split 24 nets for the slew margin, put a port buffer on ``test_mode`` and 12 delay cells ahead of scan inputs for hold. Its line after the edits read +9.5 ps at SS and +8.2 ps hold at FF, so the in-session figure of run 19 (-5,805.4 ps) did not recur here, with 24 splits as there. After the stage's own routing it read::

    After, slow: setup WNS -2.9 ps, TNS -7.1 ps, hold WNS 29.9 ps, TNS 0.0 ps
    After, fast: setup WNS 219.0 ps, TNS 0.0 ps, hold WNS 6.7 ps, TNS 0.0 ps

The five failing endpoints are pass 0's SAD magnitude registers, ``u_pass0.g_lane[2].u_sad.g_patch.magnitude[79]`` (-2.86 ps) to ``u_pass0.g_lane[0].u_sad.g_patch.magnitude[45]`` (-0.62 ps), from ``u_control.stage_phase[3]``. The sign-off run of the second call agreed: ``fail setup/func/SS: -0.002864 ns (at least 0), u_control.stage_phase[3]/QN to u_pass0.g_lane[2].u_sad.g_patch.magnitude[79]/D; 5 of 23484 endpoints miss``. Every other check that had finished when that run was stopped passed: size, placement, structure, design, grid, equiv, bench, macros, coverage, crossings, parasitics, electrical, LVS, corners and power. The own checks that had finished passed too: fanout, Vt, reset paths, four-state, latency note, LEF footprint, clock figures, worst paths and the exception breakdown.

The Vt stage fixed slew only. Commit d2f2141 gives it the ECO's setup rounds on the routed database: the logic cells of the ten worst paths into each endpoint below 5 ps take their SLVT twin, so no cell moves and no wire changes. In the third call it found 18 endpoints, gave 69 cells SLVT and read +14.7 ps at SS, with hold at FF unchanged at +6.7 ps.

Sign-off
--------

The sign-off run of the third call on the final database ended::

    SIGNOFF FAIL jxl_rf (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

Setup, hold, DRC, LVS, IR drop, power, crossings, equivalence with the RTL, the bench on the netlist and both planted faults passed. The mutants stay open with the same 25 of 30 and the same five survivors. The clock check failed on slew::

    fail slew/func/TT: 85.616 ps (at most 60), u_pass2_lines.write_q/CLK; 21 of 11462 pins over
    fail slew/shift/TT: 85.616 ps (at most 60), u_pass2_lines.write_q/CLK; 21 of 11462 pins over

Against release 1.0 (run 13, the same grade on the old RTL):

================================== =================== ===================
Figure (sign-off)                  Run 20              Run 13
================================== =================== ===================
Setup WNS at SS, functional mode   +14.7 ps            +11.0 ps
Hold WNS, worst mode and corner    +6.7 ps (FF)        +8.6 ps (FF)
Clock slew at TT, worst pin        85.6 ps (fails)     within 60 ps
Clock skew, ``clk`` at SS          113.1 ps            102.9 ps
Throughput (bench ``workload``)    265.15 Mpixel/s     265.15 Mpixel/s
Power (bench workload, typical)    79.9 mW             79.9 mW
SRAMs' part of the power           35.7 mW             35.7 mW
Static IR drop, VDD / VSS          0.64% / 0.88%       0.73% / 0.90%
Cells synthesized (sign-off count) 110,201             109,527
Cells, final database              122,851             122,203
SLVT share of the final cells      0.7% (900 cells)    0.7% (825 cells)
Cell area                          15,443.0 um2        15,395.8 um2
Wire length                        601,178 um          611,902 um
================================== =================== ===================

Power and every figure of a path through an SRAM rest on the SRAM's typical-only model and are estimates. The figures are in ``runs/signoff.csv``.

The 21 pins over the clock slew limit hang on three long nets of the clock tree, each 100 to 125 um of wire, mostly on M4 to M7 (the views' SPEF, at SS): ``clknet_2_1_0_run_clk[3]``, a level-2 net of pass 2's run clock whose six loads include ``u_pass2_lines.write_q`` (92.0 ps at SS); ``clknet_1_0_0_clk`` and ``clknet_1_1_0_clk``, root-level nets that reach the run gates of pass 0 and pass 1 (84.5 and 68.5 ps on their ICG clock pins); and the leaf ``clknet_leaf_22_run_clk[1]`` over 20 capture registers of ``u_pass0_lines`` (65 to 68 ps). A timing session on the final database gave the four drivers (``BUFx12f`` LVT) their SLVT twins: the worst slew at SS fell only from 92.0 to 88.6 ps, and 19 pins stayed over 64.5 ps, the SS figure that matches 60 ps at TT on this database. The wires dominate, so the fix needs clock buffers nearer those loads, which only the clock tree stage can place without a new route of the block. That needs the stages from the clock tree on again, and was not done in this session. The misses are listed in ``signoff/pending`` under ``jxl_rf:clocks:slew/func/TT`` and ``jxl_rf:clocks:slew/shift/TT``. With those rows, ``signoff run signoff/jxl_rf.toml --only clocks -j 4`` on the same database read ``OPEN  clocks       14 of 16 items passed`` and ``SIGNOFF PARTIAL``, so a whole run on this database would end OPEN on the clocks and the mutants.

At the clock tree stage, with placement parasitics, ``u_pass2_lines.write_q/CLK`` already read 116.3 ps at SS, the only pin far over 60 ps there, so the tree builder left that register on a level-2 net far from its buffer. The nets to the run gates and the pass 0 leaf rose over the limit only with their routed wires.

The final database by unit (``openroad -python scripts/layout_picture.py --units``), coloured as in the README's picture:

.. image:: img/20_units.png

Project's own checks
--------------------

Every own check of the third call passed: fanout, the Vt share (900 of 122,851 final cells SLVT, 0.7%), the reset path check, the four-state simulation (200 ``clk`` samples, 19 ``apb_pclk`` samples), the latency note (14 cycles of slack at every width), the clock figures, the worst paths, the exception breakdown, the LEF footprint against release 1.0, the floorplan check and the scan shift simulation on the final database (8 chains, 11,458 flops, 2,069 shift cycles).

Worst paths and clocks
----------------------

``make worst-paths`` (functional mode at SS, one corner a session): the worst path is 14.7 ps, ``u_cfg_cdc.shadow[176]`` to ``u_pass2.skip_slot/D``, then pass 1's SAD magnitudes from ``u_control.stage_phase[5]`` at 15.4 ps; the path from ``pix_out_ready`` into ``u_output.store`` reads 21.1 ps. The line-buffer read paths keep 582.3 to 650.0 ps (estimates).

``make clock-figures`` (no derate, extracted parasitics): ``clk`` insertion 250.5 to 363.6 ps at SS (mean 288.6, skew 113.1 ps) and 148.0 to 240.2 ps at FF (mean 174.4, skew 92.2 ps); ``apb_pclk`` 87.3 to 122.5 ps at SS. The west port registers sit at a mean of 291.5 ps at SS and the east ones at 286.3 ps, within 3 ps of the mean of all ``clk`` registers. The SRAM clock pins lead that mean by 14.1 to 50.3 ps at SS.

Unchecked
---------

- The clock tree stage was not run again with a fix for the clock slew misses.
- The 1.15 GHz grade was not built on this RTL. Its last build, run 19, is of the RTL of commit 2b35b26.
- The peak resident set of the second call was lost when the call was stopped; its detailed router read a peak of 38.9 GB. The third call peaked at 12.6 GB.
