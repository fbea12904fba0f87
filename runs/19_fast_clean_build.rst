The fast grade's clean build with resistance-aware global routing
=================================================================

``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record`` from an empty build folder in a fresh clone of commit 2b35b26, started at 12:45 UTC, at the beginning of a session, on a machine with nothing else running but a CI rehearsal (496 s, passed) during synthesis and global placement. Commit 2b35b26 has the flow of commit ed6fa87 (run record 18); the commit after it changes only run records. This is the plan's clean build of the fast grade: one call, from an empty folder, to the sign-off run and the project's own checks.

Stages
------

============= ======== ==============================================================================
Stage         Time (s) Result
============= ======== ==============================================================================
synth         121
floorplan     23
pdn           87
global_place  1,064    GPL-0106 -174.7 ps and -231.4 ps; the stage's report -166.4 ps WNS, -67,370.8 ps TNS at SS, as in run 16b
place         293      -4.9 ps WNS, -31.5 ps TNS at SS, as in run 16b
cts           2,556    setup WNS -22.1 ps, TNS -78.2 ps at SS; hold +20.0 ps at FF; as in run 16b
route         4,525    setup WNS -33.5 ps, TNS -296.7 ps at SS; hold -11.2 ps at SS, +9.0 ps at FF; no overflow, no violation; detailed router peak 40.0 GB
eco           4,012    setup +4.8 ps at SS, hold +9.1 ps at FF, 0 detailed-route violations
eco_vt        111      2 drivers to SLVT; no pin over the slew limit; setup +4.8 ps, hold +9.1 ps
finish        55       GDS check: 1,256,140 via instances, as many as the DEF's via references, no empty via cell
views         605      views written and read back; at FF hold +10.4 ps in the views' report
own checks    337      every check passed but the LEF footprint (below)
signoff run   1,809    ``SIGNOFF OPEN jxl_rf_fast (not signed off): 27 passed; open: mutants``
============= ======== ==============================================================================

The stages up to the clock tree repeat run 16b's reports, so the checkpoint after the clock tree (setup at SS within -43 ps, hold buffers in, port paths included) is met again at -22.1 ps, with the worst paths of run record 16. They took 69 minutes against 2 h 30 min in run 16b, which shared the machine with a second build. The call ended at 16:52 UTC, after 4 h 7 min, with a peak resident set of 42.6 GB (``/usr/bin/time``), and exit status 2, from the LEF footprint check (below).

Scan hops
---------

``scripts/scan_hops.py`` on the clock tree stage's database counted 11,442 hops in 8 chains and 9,238 hold cells on them (9,236 BUFx2 RVT), on 7,263 hops. 11,413 hops are 20 um long or less and carry 9,219 of the cells; none is longer than 90.3 um, and the 29 hops over 20 um carry 19 cells. The chains are ordered by placement (``flow/scan_stitch.tcl`` stitches by location after global placement), so, as in the 1.06 GHz grade (run record 15), the hold cells do not come from the hops' length and no placement order removes them: they come from the hold margin of the repair and the clock skew between neighbouring flops. Cells per hop: 0 on 4,179 hops, 1 on 5,947, 2 on 878, 3 on 296, 4 on 81, 5 on 43, 6 on 18.

On the final database the same script counts 9,266 cells on 7,273 hops; the 29 hops over 20 um carry 21 of them, and no hop carries more than 6.

Routing
-------

The routing stage's global route and repairs repeat run 18's, which started from the same clock tree database: 943,047 um of wire, -38.92 ps setup at SS and +10.18 ps hold at FF before repair; 304 buffers from ``repair_design``; setup repair over 486 endpoints to -20.13 ps on 4 endpoints (``u_input.bank_used[1]/D``); 22 hold buffers on 21 endpoints; -20.37 ps and +14.76 ps after detailed placement and the incremental global route. Detailed routing started at 14:15 UTC and took 53 minutes (violations after each iteration: 19,996, 2,225, 1,173, 16 and 0) at a peak of 40.0 GB. The routed database has 729,515 um of wire (M2 21%, M3 31%, M4 19%, M5 7%, M6 14%, M7 5%). With the extracted parasitics the stage's report reads::

    slow: setup WNS -33.5 ps, TNS -296.7 ps, hold WNS -11.2 ps, TNS -11.2 ps
    fast: setup WNS 160.4 ps, TNS 0.0 ps, hold WNS 9.0 ps, TNS 0.0 ps

against -197.8 ps and -2,716.1 ps at SS in run 16b. Resistance-aware layer assignment thus took the routing stage's worst setup slack from -197.8 to -33.5 ps on the same clock tree. The worst paths end at pass 0's SAD registers ``u_pass0.g_lane[0].u_sad.g_patch.magnitude[60..71]`` (-33.5 to -9.7 ps), from ``u_control.stage_phase[2]`` through a buffer tree of 26 loads; on the worst, one ``AOI221x1`` drives 17.0 fF at a slew of 255 ps and takes 130.9 ps. ``u_input.bank_used[1]`` reads -1.4 ps.

ECO
---

The ECO stage (the fast grade's first) read the routed database with the routing stage's SPEF. Its report::

    Setup round 1: 145 paths to 33 endpoints below 5.0 ps, 122 cells to SLVT, WNS now -1.4 ps
    Setup round 2: 7 paths to 3 endpoints below 5.0 ps, 3 cells to SLVT, WNS now 5.2 ps
    Slew pins over the limit after the rounds: 33
    Nets split for the slew margin: 24
    Hold round 2: 1 endpoints below 8.0 ps, 1 delay cells, WNS now 10.7 ps

The split step judged the nets that feed each driver it would copy (``eco_split_input_slack`` of 30 ps): it split 24 nets and left two alone, ``net7959`` (74 loads), whose driver's input net had 16.0 ps of setup slack, and ``net8670`` (87 loads), 19.7 ps. Three port buffers went on ``test_mode``, ``scan_in[7]`` and ``scan_in[2]``, and three delay cells on two scan inputs for hold. The report's line after the edits reads -5,805.4 ps setup at SS and -5,433.7 ps at FF in the stage's own session; a separate timing session on the stage's saved placed database (flow SDC, the routing stage's SPEF, the new nets without parasitics) read +5.2 ps at SS, worst ``u_input.bank_used[1]/D`` from ``pix_in_valid``. The cause of the in-session figure was not traced; the stage's figures after its routing are the ones that count.

After its routing (detailed-route iterations: 20,105, 2,090, 1,251, 28, 1, 1 and 0; peak resident set of the stage's process 42.6 GB), the stage's report reads::

    After, slow: setup WNS 4.8 ps, TNS 0.0 ps, hold WNS 23.3 ps, TNS 0.0 ps
    After, fast: setup WNS 163.7 ps, TNS 0.0 ps, hold WNS 9.1 ps, TNS 0.0 ps

The Vt stage then gave two drivers over the slew limit their SLVT twins and left no pin over it. The final database has 125,521 cells besides fill: 113,621 LVT, 9,934 RVT and 1,966 SLVT (1.6%, against the limit of 32%; ``scripts/check_vt.tcl``).

Sign-off
--------

The sign-off run of the same call on the final database ended::

    SIGNOFF OPEN jxl_rf_fast (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the mutants, which stay open under their own row, ``jxl_rf_fast:mutants:all``, with the draw and the five survivors of release 1.0 (the RTL and the bench are the same). The run wrote the grade's figures to ``runs/signoff.csv``. Against release 1.0 (run 13):

================================== ================= ===================
Figure (sign-off)                  Run 19, 870 ps    Run 13, 943 ps
================================== ================= ===================
Setup WNS at SS, functional mode   +4.3 ps           +11.0 ps
Hold WNS, worst mode and corner    +9.9 ps (shift,   +8.6 ps (FF)
                                   FF)
Throughput (bench ``workload``)    287.4 Mpixel/s    265.15 Mpixel/s
Power (bench workload, typical)    86.2 mW           79.9 mW
SRAMs' part of the power           37.3 mW           35.7 mW
Static IR drop, VDD / VSS          0.93% / 1.10%     0.73% / 0.90%
Cell area                          15,712.2 um2      15,396 um2
Wire length                        729,756 um        611,902 um
SLVT share of the final cells      1.6%              0.7%
================================== ================= ===================

Power and every figure of a path through an SRAM rest on the SRAM's typical-only model and are estimates. The grade's power rises by 7.9%, a little less than its clock (8.4%); its IR drop by 0.20 points on each net.

Worst paths
-----------

``make worst-paths`` on the final database (functional mode, one corner a session). Setup at SS:

====== ===================================================== ======================================================
Slack  Start                                                 End
====== ===================================================== ======================================================
4.3    ``pix_in_valid`` (port)                               ``u_input.bank_used[1]/D``
4.8    ``u_pass0.g_lane[2].u_sad.g_patch.magnitude[25]/QN``  ``u_pass0.g_lane[2].u_sad.sad[39]/D``
6.8    ``u_pass0.g_lane[2].u_sad.g_patch.magnitude[25]/QN``  ``u_pass0.g_lane[2].u_sad.sad[42]/D``
7.1    ``u_pass0.g_lane[0].u_weight.neighbor_at_weight[6]``  ``u_pass0.g_lane[0].u_weight.weighted[18]/D``
8.5    ``u_control.stage_phase[2]/QN``                       ``u_pass0.g_lane[1].u_sad.g_patch.magnitude[74]/D``
====== ===================================================== ======================================================

Hold at FF: 10.4 ps and up, all on scan inputs (``SI``) but two into ``u_output.store`` at 12.5 ps. The path from ``pix_out_ready`` into ``u_output.store``, the plan's first target, is not among the ten worst setup paths. The line-buffer read paths keep 449.7 to 579.9 ps at SS (estimates).

Clock figures
-------------

``make clock-figures`` (no derate, extracted parasitics, one corner a session):

============================================== ====== ====== ======== ========= ======== =========
Registers                                      Corner Pins   Min (ps) Mean (ps) Max (ps) Skew (ps)
============================================== ====== ====== ======== ========= ======== =========
``clk``, all                                   SS     11,039 253.1    287.0     328.1    75.0
``clk``, all                                   FF     11,039 147.5    168.5     194.7    47.2
``clk``, west port registers (``pix_in_*``)    SS     179    294.5    310.6     322.2    27.8
``clk``, west port registers (``pix_in_*``)    FF     179    174.0    182.6     192.1    18.1
``clk``, east port registers (``pix_out_*``)   SS     153    285.1    304.6     315.6    30.5
``clk``, east port registers (``pix_out_*``)   FF     153    169.6    180.8     187.1    17.5
``apb_pclk``, all                              SS     415    122.7    128.1     132.5    9.8
``apb_pclk``, all                              FF     415    67.5     72.4      76.7     9.2
``clk``, the six SRAM clock pins (estimate)    SS     6      236.7    242.0     253.1    16.4
``clk``, the six SRAM clock pins (estimate)    FF     6      137.6    143.7     150.8    13.2
============================================== ====== ====== ======== ========= ======== =========

The port registers sit 17.6 to 23.6 ps after the mean of all ``clk`` registers at SS and 12.3 to 14.1 ps at FF, inside the clock check's window of 30 ps; the skew over all ``clk`` registers is 75.0 ps at SS, against 102.9 ps in release 1.0. Each SRAM leads the mean by 34.0 to 50.3 ps at SS and 17.7 to 30.9 ps at FF.

Project's own checks
--------------------

The own-checks target ran fanout and Vt (pass), four-state simulation (pass, 200 ``clk`` samples), the latency note (pass, 14 cycles of slack at every width), clock figures and worst paths (pass), the exception breakdown (pass, no ERROR line in either mode) and the LEF footprint, which failed::

    FAIL build/jxl_rf_fast/views/jxl_rf.lef differs from runs/13_lef_footprint.txt: 15 lines missing, 15 new

The failure stopped the target before the floorplan check, the final Vt check and the scan shift simulation; these three were run by hand afterwards with the same commands on the same database and passed (``FLOORPLAN CHECK PASSED``; ``check_vt: PASS``, 1.6% SLVT; ``scan_shift: PASS, 8 chains, 11450 flops``, 2,069 shift cycles).

The abstract's size and pins equal the 1.06 GHz grade's, but its blockage on every layer reaches y = 163.949 um, against 162.467 um in release 1.0's abstract (``write_abstract_lef -bloat_occupied_layers`` blocks each layer up to the highest shape of the block). The final DEF has signal wires of 70 nets on M2 to M7 above 162.467 um, up to a centre line at 163.935 um, in the band between the core's top edge (162.0 um) and the die's (164.16 um), between x = 31.4 and 119.4 um, across the tops of the two SRAM columns there; release 1.0's blockage ends 0.467 um above the core's edge. A parent that routes in that band over a 1.06 GHz macro would short to the fast grade's wires there, so the two grades do not drop into the same place, as the plan asks. The fix is a routing blockage on the signal layers above 162.467 um in the fast grade's routing, so that its wires keep within the released envelope; it needs the routing stage and everything after it again, and is not made in this run.

A keep-out at global route
--------------------------

A timing session on this run's clock tree database ran the routing stage's resistance-aware global route again (4 threads) with a region adjustment of 1.0 on M2 to M7 over the band from 162.467 um to the die's top edge (``set_global_routing_region_adjustment``). It ended with no overflow after 31 extra iterations (the stage's own route: 11), 958,930 um of wire (+1.7%), and -39.3 ps setup at SS and +9.2 ps hold at FF before repair (the stage: -38.9 and +10.2 ps). No guide lies wholly in the band, but the highest guide edge is at 163.02 um, against 164.16 um in the routed database of this run, where 496 guides reach above 162.467 um. Guides that still reach into the band let the detailed router lay wire there, so a keep-out that holds needs a hard blockage in detailed routing too.

A second session on the same database put routing obstructions on M2 to M7 over the band instead (``top_keepout_create`` in ``flow/common.tcl``) and ran the same global route: no overflow after 10 extra iterations, 950,619 um of wire (+0.8%), -38.6 ps setup at SS and +10.0 ps hold at FF before repair, and the highest guide edge at 162.45 um, so no guide reaches into the band. ``top_keepout_remove`` then took the six obstructions out again. Detailed routing with them was not run.

The abstract's blockage is the block's bounding box (``dbBlock getBBox``): a fresh session on the final database reads ``0 0 259038 163949`` and writes the same rectangle into every layer's blockage. The bounding box takes in routing obstructions too: with a test obstruction on M3 over the band, the abstract blocked every layer up to 164.16 um, and it still did after the obstruction was destroyed in the same session, since the box is not shrunk again there. A hard keep-out in detailed routing must therefore be taken out of the database before the views are written, in a session of its own; and for the abstract to equal the release's, the highest shape must end at 162.467 um, as release 1.0's does, so the keep-out would start above the last track whose wire ends there.

Release record
--------------

``signoff run signoff/jxl_rf_fast.toml --release -j 8`` on this run's final database, on commit 94cdb86, which holds the grade's figures in ``runs/signoff.csv``, took 1,833 s and ended::

    SIGNOFF FAIL jxl_rf_fast (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The record comparison passed on all 17 figures.

The fix in the flow
-------------------

The flow now has two settings of the fast grade, ``route_top_keepout`` and ``views_blockage_top``, both 162.467 um (``flow/grade_fast_late.tcl``; empty for the 1.06 GHz grade). The routing stage puts the obstructions above the core before its global route, so that they hold in its detailed routing and in the ECO's; the finish stage takes them out before it saves the final database, and the views stage, in a session of its own, writes the abstract's blockages up to 162.467 um and fails where the block's bounding box ends above that. On this run's final database the views step fails as it should (``the block reaches 163.949 um, above 162.467 um``), and with a height of 164.0 um it wrote 15 blockage rectangles up to 164.0 um, which the footprint script read. A build of the fast grade with the fix, from the routing stage on, has not been run.
