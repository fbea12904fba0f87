The 1.06 GHz grade with clock buffers judged on the global routes
=================================================================

Run 20's layout failed the clock slew check: 85.6 ps against 60 ps at TT on 21 of 11,462 clock pins (run record 20). This run lays the grade out again from its clock tree stage on, with a step in the routing stage that gives the slowest clock pins buffers of their own (commit 929267d).

Where the estimates missed
--------------------------

Sessions of OpenROAD on run 20's databases (scratch scripts, not kept) read the slew at SS of every clock pin of a register or clock gate three ways: on the clock tree stage's database with placement parasitics, on the same database after the routing stage's global route with the global routes' parasitics, and on the final database with the views' SPEF.

============================================ =========== ============= ======
Pin (SS)                                     Placement   Global routes Routed
============================================ =========== ============= ======
``u_pass2_lines.write_q/CLK``                116.3 ps    124.4 ps      92.0 ps
``u_pass0_run_gate.u_icg/CLK``               43.0 ps     61.4 ps       84.5 ps
``u_pass1_run_gate.u_icg/CLK``               57.0 ps     61.5 ps       68.5 ps
``u_pass0_lines.capture_q[101]/CLK``         31.6 ps     72.6 ps       68.3 ps
============================================ =========== ============= ======

The placement estimate saw only the first. The routed wires took detours and via stacks that it does not model: the root net to pass 0's run gate has 105 um of wire for a 68 um distance, on M5 to M7, with 24.5 fF against 12.6 fF estimated. The leaf over pass 0's 20 channel registers is driven from x = 57.5 um, west of the SRAM ``u_pass0_lines.u_sram0``, since the channel's region holds only the pair's registers, and its routed net has 66 um of wire and 54 vias (12.2 fF against 4.7 fF estimated). Scaling the clock wires' resistance and capacitance of the estimate by up to 2.5 did not bring that leaf over 33 ps, while the global routes read 72 ps there. Every register or clock gate pin over 50 ps after routing read over 45 ps on the global routes, which flagged 95 pins on 16 nets at that level.

The step
--------

Between global routing and its repairs, the routing stage now reads that slew and gives each group of pins over 45 ps within 20 um on a net a ``BUFx12f`` clock buffer, driven from that net and placed at the group's centre (plan, Routing and the ECO). A centre inside a channel's region moves down to the channel's mouth, so the channel keeps only its registers. SRAM clock pins keep their own buffers, since a second one would move their lead. Three forms were tried on run 20's clock tree database, each up to the end of global routing, before the commit:

- Edits in the database, outside the resizer, stopped the next ``estimate_parasitics -global_routing`` with EST-0104 (inconsistent parasitics state), in incremental routing or not, and after a full global route.
- ``insert_buffer`` with one load pin crashed in the detailed placer (signal 8 in ``dpl::Opendp::pointOffMacro``) until ``detailed_placement`` had run once in the session. With several load pins it leaves the buffer at the driver, so the step moves it to the centre.
- Centres inside a channel were legalized back to the driver's side of the SRAM (a session showed a 19.8 um move), since the exclusive region admits only its group. With the buffers joined to the region's group, the worst pin read 48.6 ps on the global routes; at the channel's mouth, 57.4 ps. The mouth was kept, because the plan holds the channel to its registers, and in run 20 the routed slew of those registers was at most 0.94 of their global-route figure.

The build
---------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit 929267d in a fresh clone, from 06:09 UTC, in a build folder holding copies of run 20's stages up to the clock tree (synthesis to clock tree, with their stamps). Their inputs are unchanged since run 20, so the call started at the routing stage. A CI rehearsal on a fresh clone of 929267d with an empty HOME ran beside the first minutes of the routing stage and passed in 413 s. The sign-off run of that call failed the clock check only on the two pending rows of the slew miss, which no longer applied. Commit 93c700c removes them, and ``make signoff-run THREADS=8 SIGNOFF_ARGS=--record`` on that commit ran the sign-off again on the same database. A second CI rehearsal, on a fresh clone of c2b1a68 (this record's first commit) with an empty HOME and nothing else running, passed in 539 s.

============= ======== ===============================================================================
Stage         Time (s) Result
============= ======== ===============================================================================
synth to cts  copied   run 20's stages (commit d2f2141); setup -10.5 ps at SS after the clock tree
route         3,427    17 clock buffers; setup +0.8 ps at SS; hold +26.6 ps at SS, +7.9 ps at FF; no overflow, no violation; detailed router peak 38.9 GB
eco           3,197    setup -2.6 ps at SS (TNS -6.2 ps), hold +8.4 ps at FF, 0 detailed-route violations; peak 39.6 GB
eco_vt        76       1 driver to SLVT for slew, 116 cells to SLVT for setup; setup +7.1 ps, hold +8.4 ps
finish        34       the keep-out's 6 obstructions taken out
views         403      views written and read back; the LEF footprint equals release 1.0's
own checks    224      every check passed (below)
signoff run   1,172    ``SIGNOFF FAIL jxl_rf (not signed off): 27 passed; failed: clocks; open: mutants``; the clock check failed only on the two stale pending rows
============= ======== ===============================================================================

Routing
-------

On the global routes 95 pins read over 45 ps, the worst ``u_pass2_lines.write_q/CLK`` at 124.4 ps. The step put 17 buffers on 15 nets: one each beside ``u_pass2_lines.write_q``, the run gates of pass 0, pass 1 and Gaborish and the arithmetic gate of pass 1; two at the mouth of pass 0's channel (20 pins each) and one at pass 1's (15 pins); and the rest for groups of 1 to 12 registers of ``u_cfg_cdc`` (one of them ``transfer[132]`` on ``apb_pclk``), ``u_output``, ``u_control`` and pass 0's window. The SRAM pin ``u_pass1_lines.u_sram0.u_ram/clk`` read 60.3 ps and was left out, as the step says; run 20's routed figure there was 45.8 ps. After the repairs the worst register or clock gate pin read 57.4 ps on the global routes, on the group driven from pass 0's channel mouth (``jxl_rf_route_clock_pins.rpt``), and 49.3 ps at SS on the routing stage's extracted parasitics.

The new clock buffers moved the arrival of their registers, and repair at global route found 474 endpoints below 0 (386 in run 20), ended at +0.07 ps, and put in 533 hold buffers (78 in run 20). Legalization and incremental routing then left -5.0 ps of setup and +9.6 ps of hold on the global routes. Detailed routing ended without violation (after each iteration: 19,976, 2,064, 1,214, 18, 3, 3 and 0), and the stage read +0.8 ps setup at SS and +7.9 ps hold at FF with the extracted parasitics.

The ECO found no endpoint below its 5 ps margin at first. Its setup round gave 18 cells SLVT (+6.2 ps), it split 23 nets for the slew margin, put a port buffer on ``test_mode`` and two delay cells for hold, and after its own routing read::

    After, slow: setup WNS -2.6 ps, TNS -6.2 ps, hold WNS 25.3 ps, TNS 0.0 ps
    After, fast: setup WNS 239.8 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps

The six failing endpoints were SAD magnitude registers of pass 0 and pass 1 (-2.60 to -0.21 ps). The Vt stage's setup round gave 116 cells SLVT and read +7.1 ps, as in run 20, where the same rounds took -2.9 ps to +14.7 ps.

Sign-off
--------

The first sign-off run (the call's) passed every check but the mutants and the clocks, and the clock check failed only on its pending rows::

    pass slew/func/TT: 48.601 ps (at most 60), u_pass0_lines.capture_strobe[5]/CLK; 0 of 11462 pins over
    fail pending/slew/func/TT: nothing fails under the pending row jxl_rf:clocks:slew/func/TT: remove the row

The worst pin is in the group that pass 0's channel mouth drives, at SS 49.3 ps on the routing stage's parasitics.

The second sign-off run, on commit 93c700c without those rows, on the same database (1,607 s), ended::

    SIGNOFF OPEN jxl_rf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed but the mutants, which stay open with the same 25 of 30 and the same five survivors under their pending row. The clock check read ``PASS  clocks       16 of 16 items passed``. During that run the machine also ran a timing session of two threads on the final database (the ``pix_out_ready`` path below) and a picture script.

Against run 20 (the same grade, RTL and clock tree):

================================== =================== ===================
Figure (sign-off)                  Run 21              Run 20
================================== =================== ===================
Setup WNS at SS, functional mode   +7.1 ps             +14.7 ps
Hold WNS, worst mode and corner    +8.4 ps (FF)        +6.7 ps (FF)
Clock slew at TT, worst pin        48.6 ps             85.6 ps (fails)
Clock skew, ``clk`` at SS          127.7 ps            113.1 ps
Port skew, ``clk`` at SS           25.2 ps (of 47.2)   24.2 ps
Throughput (bench ``workload``)    265.15 Mpixel/s     265.15 Mpixel/s
Power (bench workload, typical)    80.1 mW             79.9 mW
SRAMs' part of the power           35.7 mW             35.7 mW
Static IR drop, VDD / VSS          0.66% / 0.90%       0.64% / 0.88%
Cells, final database              123,310             122,851
SLVT share of the final cells      0.7% (882 cells)    0.7% (900 cells)
Cell area                          15,479.0 um2        15,443.0 um2
Wire length                        601,452 um          601,178 um
================================== =================== ===================

Power and every figure of a path through an SRAM rest on the SRAM's typical-only model and are estimates. The figures are in ``runs/signoff.csv``.

The layout (the finish stage's picture) and the final database by unit (``openroad -python scripts/layout_picture.py --units``), coloured as in the README's picture:

.. image:: img/21_final.png

.. image:: img/21_units.png

Project's own checks
--------------------

Every own check passed: fanout, the Vt share (882 of 123,310 final cells SLVT, 0.7%), the reset path check, the four-state simulation (200 ``clk`` samples, 19 ``apb_pclk`` samples), the latency note (14 cycles of slack at every width), the clock figures, the worst paths, the exception breakdown, the LEF footprint against release 1.0, the floorplan check (its channel check included) and the scan shift simulation on the final database (8 chains, 11,458 flops, 2,069 shift cycles).

Worst paths and clocks
----------------------

``make worst-paths`` (functional mode at SS, one corner a session): the worst path is 7.1 ps, ``u_cfg_cdc.shadow[176]`` to ``u_pass2.skip_slot/D``, then pass 1's and pass 0's SAD magnitudes from ``u_control.stage_phase[5]`` and ``[3]`` at 11.8 to 13.6 ps. The line-buffer read paths keep 583.2 to 649.9 ps (estimates). A session of ``scripts/one_corner.tcl`` at SS on the final database with the views' SPEF reads 39.7 ps on the path from ``pix_out_ready`` into ``u_output.store[19]`` (21.1 ps in run 20).

``make clock-figures`` (no derate, extracted parasitics): ``clk`` insertion 254.7 to 384.6 ps at SS (mean 293.0, skew 129.9 ps) and 147.0 to 251.9 ps at FF (mean 176.4, skew 104.9 ps); ``apb_pclk`` 111.8 to 123.3 ps at SS. The west port registers sit at a mean of 291.9 ps at SS and the east ones at 288.3 ps. The SRAM clock pins lead the mean of the ``clk`` registers by 8.5 to 43.4 ps at SS (14.1 to 50.3 ps in run 20): ``u_pass0_lines.u_sram0`` leads by 8.5 ps, since the registers at pass 0's channel mouth now come a buffer later. Hold into those registers is repaired, and the sign-off hold check passed at every corner.

Unchecked
---------

- The clock skew of ``clk`` rose from 113.1 to 127.7 ps at SS with the new buffers; no limit in the specification binds it, and its effect on the SRAM leads was read only as above.
- The SRAM clock pin ``u_pass1_lines.u_sram0.u_ram/clk`` read 60.3 ps on the global routes and is left out of the step; it passed the clock check here.
- The 1.15 GHz grade was not built with the step. Its last build, run 19, is of the RTL of commit 2b35b26.
