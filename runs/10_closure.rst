Closure work: fixed outline, shift-mode resets, views, exceptions, paths and mutants
====================================================================================

Commits c482a7c to f8ffae9 and the commit of this record. The runs below were made on the final database of run 09 (commit 67ee020), whose netlist, placement and routing the closure commit keeps, and on a clean build of commit c482a7c that was stopped after placement and then continued through routing, stage by stage. No clean ``make signoff`` of the closure commit was run: the flow takes about six hours at 8 threads, and it was started 1 hour 43 minutes into the session, too late to finish and be recorded in it.

Clean build of commit c482a7c
-----------------------------

``make signoff THREADS=8`` in a fresh clone with an empty build folder, started at 12:57 and stopped by a script once the placement stage had finished. ``make cts`` and ``make route`` were then run in the same clone; their stage keys are those of the stopped build, so they continue it. Other runs of this record shared the machine with it, so the times are upper bounds.

============= ========= =============================================================
Stage         Time (s)  Result
============= ========= =============================================================
synth         181       netlist identical to that of run 09
floorplan     40        outline fixed at 254.718 x 159.840 um, die 259.038 x 164.160 um, 4,883 taps
pdn           146
global_place  1,954     timing-driven global placement and scan stitching, 8 chains
place         255       repair and legalization: WNS -3.5 ps, TNS -10.4 ps at SS
cts           2,415     setup WNS +0.1 ps at SS, hold WNS +23.2 ps at SS and +20.0 ps at FF
route         6,658     0 global-route overflow, 0 detailed-route violations; setup WNS +15.2 ps at SS, hold WNS -4.1 ps at SS and +4.6 ps at FF
============= ========= =============================================================

The placed design of run 09's build (the placement stage before the split) read WNS -1.3 ps at the same point, -1.0 ps after its clock tree and -16.2 ps after routing, against +0.1 ps and +15.2 ps here. The routing stage here left a hold miss of 4.1 ps at SS, for the ECO stage, which was not run. The routing stage's timing comes from its own extraction and the flow SDC. On this build's databases:

- ``signoff run --early`` on the global-placement database: lock, placement, exceptions, constrained and sdc pass.
- ``scripts/check_floorplan.tcl`` on the global-placement database failed on the first try, on the two SRAM channels, which held 193 and more other cells: global placement does not yet keep cells out of an exclusive region, detailed placement does. With ``PLACEMENT=global`` that item is printed as not judged, with the reason; the check then passes. On the placed database the whole check passes, 93 items.
- ``make checks`` on the global-placement database: 111,315 cells, no SLVT.

Shift-mode resets and exceptions
--------------------------------

The shift SDC now times ``rst_n`` and ``apb_presetn`` as inputs of the south edge, 0 to 5 ns against the clock whose registers each reaches, with hold checked. On the final database of run 09 the first version of this SDC failed in three ways, each seen in ``signoff run --only crossings,sdc,constrained,exceptions,slack`` or in OpenSTA:

- removal at the reset synchronizers' own reset pins: -24.2 ps at FF for ``u_core_reset_sync``, -16.8 ps for ``u_apb_reset_sync``. Test mode selects the port over the synchronizer's output, so these pins bound nothing in this mode: a false path from each reset to its synchronizer's ``RESETN`` pins, and ``scripts/exception_cover.tcl`` fails if a timed path leaves the synchronizers in shift mode (16 paths stay inside them, none leaves).
- ``apb_presetn`` to ``apb_pready``: -268.6 ps at SS, the reset's asynchronous assertion through the port gate measured against the two 5 ns port budgets. A max delay does not help, since OpenSTA keeps the external delays in it (-360.5 ps). Its setup check goes (``set_false_path -setup``) and its hold check stays; only the asserting edge passes the gate, since ``reset_done`` is still low at release.
- the sdc check: no port entry gave ``rst_n`` an input budget in shift mode. ``signoff/jxl_rf.toml`` gives it the south edge's 5 ns.

With these, on the same database: crossings 9 of 9, slack 39 of 39, exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21. Setup stays +10.4 ps at SS and hold +6.55 ps at FF. Sign-off counts 19 exceptions and 23,685 excepted endpoints, against 20 and 27,316 in run 09.

What each exception covers, by ``scripts/exception_cover.tcl`` on the same database, one mode at a time with the SS parasitics. An endpoint is "timed only under" an exception when no path from its own capture clock, other than from the exception's start, reaches it. Case analysis removes no endpoint in either mode by itself: the scan flops' SI and SE checks stay timed in OpenSTA under ``scan_en = 0``.

===== ========================================================================= ======= ========================================= ===================================
Mode  Exception                                                                 Starts  Endpoints                                 Timed only under it
===== ========================================================================= ======= ========================================= ===================================
func  ``set_case_analysis 0`` on ``test_mode``, ``scan_en``, ``scan_in[*]``     3 ports none removed
func  ``set_max_delay 943 -from rst_n``, with ``set_false_path -hold``          1       2 synchronizer RESETN, 1 test bypass gate the same 3
func  ``set_max_delay 10000 -from apb_presetn``, with ``set_false_path -hold``  1       2 synchronizer RESETN, 1 test bypass gate the same 3
func  ``set_max_delay 943 -from pclk -to clk``, with ``set_false_path -hold``   188     187 shadow D, 1 synchronizer D            none
func  ``set_max_delay 10000 -from clk -to pclk``, with ``set_false_path -hold`` 4       4 synchronizer D                          none
shift ``set_case_analysis 1`` on ``test_mode``                                  1 port  none removed
shift ``set_false_path -from rst_n -to u_core_reset_sync.*/RESETN``             1       2 RESETN                                  the same 2
shift ``set_false_path -from apb_presetn -to u_apb_reset_sync.*/RESETN``        1       2 RESETN                                  the same 2
shift ``set_false_path -setup -from apb_presetn -to apb_pready``                1       1 output port                             none (its hold and pclk paths stay)
shift ``set_max_delay 10000 -from pclk -to clk``, with ``set_false_path -hold`` 189     187 shadow D, 11,037 SE, 1 synchronizer D none
shift ``set_max_delay 10000 -from clk -to pclk``, with ``set_false_path -hold`` 5       413 SE, 4 synchronizer D                  none
===== ========================================================================= ======= ========================================= ===================================

The endpoints timed only under an exception are synchronizer reset pins and, in functional mode, the B pin of the AND gate of each reset synchronizer's test bypass, which ``test_mode = 0`` closes. No register D pin, SRAM pin or output port is timed only under an exception in either mode. In shift mode ``scan_en`` is timed against both clocks, so its paths into the registers of the other clock are the crossings' 11,450 SE endpoints. The script failed once on a bad input: a copy of the shift SDC with one exception more stopped it at its table check.

Clock figures
-------------

``scripts/clock_figures.tcl`` on the final database of run 09, one corner a session, with no derate; the table is in the integration notes (Clocks). ``clk`` reaches its 11,039 registers in 266.0 to 410.2 ps at SS (mean 295.5) and 154.7 to 283.1 ps at FF; ``apb_pclk`` its 415 in 110.8 to 118.9 ps at SS. The port registers spread 34.9 ps (west), 16.0 ps (east) and 8.1 ps (south) at SS. The six SRAM clock pins arrive 246.6 to 294.8 ps at SS: four lead the registers' mean by 37 to 49 ps as planned, and the pass 0 pair by only 0.7 and 5.6 ps (estimates). The script fails on a missing input: with a corner whose Liberty is absent it printed ``CLOCK FIGURES FAILED`` and exited 1.

Worst paths
-----------

``scripts/worst_paths.tcl`` on the final database of run 09, one corner a session, functional mode. HPWL is the half perimeter of each net on the path, over all its pins, summed; the routed length is not read.

Setup at SS, one path an endpoint:

== ======== ===== ========= ==== ===================================================== ==========================================
#  Slack    Depth HPWL (um) SRAM Start (unit)                                           End (unit)
== ======== ===== ========= ==== ===================================================== ==========================================
1  10.4 ps  26    388.7     no   pass 0 window mirror select (lines and windows)       pass 0 lane 2 SAD magnitude[96] (pass 0)
2  11.3 ps  26    388.7     no   the same                                              pass 0 lane 2 SAD magnitude[97]
3  11.5 ps  26    389.0     no   the same                                              pass 0 lane 2 SAD magnitude[98]
4  13.5 ps  42    616.8     no   ``u_cfg_cdc.shadow[177]`` (control and APB)           ``u_pass2.skip_slot`` (pass 2)
5  14.2 ps  40    612.5     no   ``u_cfg_cdc.shadow[176]`` (control and APB)           ``u_pass0.skip_slot`` (pass 0)
6  14.4 ps  25    387.9     no   pass 0 window mirror select                           pass 0 lane 0 SAD magnitude[134]
7  15.8 ps  25    385.9     no   the same                                              pass 0 lane 0 SAD magnitude[140]
8  15.9 ps  39    679.0     no   ``u_cfg_cdc.shadow[177]``                             ``u_pass1.skip_slot`` (pass 1)
9  16.5 ps  26    388.7     no   pass 0 window mirror select                           pass 0 lane 2 SAD magnitude[106]
10 16.9 ps  27    388.8     no   pass 0 window mirror select                           pass 0 lane 2 SAD negative[8]
== ======== ===== ========= ==== ===================================================== ==========================================

The window's start register is ``u_pass0_window.g_window_row[3].g_window_column[4].g_mirror.select[5]``. No SRAM is on the ten. The line-buffer read paths, from each SRAM through its capture logic to the capture register, have 554.5 ps (pass 0, ``u_sram0``) to 645.5 ps (Gaborish) of slack at SS, an estimate on the SRAM's typical-only view.

Hold at FF:

== ======= ===== ========= ==== ============================================== ================================================
#  Slack   Depth HPWL (um) SRAM Start (unit)                                    End (unit)
== ======= ===== ========= ==== ============================================== ================================================
1  6.6 ps  10    273.1     no   ``u_pass0_lines.capture_strobe[11]`` (lines)   ``u_pass0_lines.capture_q[202]/D`` (lines)
2  7.3 ps  11    154.3     no   pass 0 lane 0 SAD magnitude[23] (pass 0)       pass 0 window mirror select, SI (lines)
3  7.4 ps  12    153.4     no   pass 0 lane 0 SAD magnitude[58]                pass 0 window mirror select, SI
4  7.5 ps  13    161.6     no   ``u_pass0.u_normalize.product_low_high[19]``   pass 0 window stored pixel, SI
5  7.7 ps  11    149.5     no   pass 0 lane 0 SAD magnitude[137]               pass 0 window stored pixel, SI
6  7.8 ps  11    159.2     no   pass 0 lane 1 SAD magnitude[161]               pass 0 window mirror select, SI
7  7.9 ps  11    155.1     no   pass 0 lane 1 SAD magnitude[54]                pass 0 window mirror select, SI
8  8.0 ps  14    452.6     no   ``u_input.stream_pixel[5]`` (control)          Gaborish window stored pixel, D (lines)
9  8.0 ps  14    451.9     no   ``u_input.stream_pixel[27]`` (control)         Gaborish window stored pixel, D
10 8.0 ps  14    452.0     no   ``u_input.in_data[31]`` (control)              Gaborish window stored pixel, SI
== ======= ===== ========= ==== ============================================== ================================================

The hold paths carry delay cells, which the depth counts. The SI endpoints are scan paths between neighbouring flops of a chain, timed in the functional mode too.

Latency note
------------

``make latency-note`` on commit a235ef0 wrote ``doc/latency.rst`` again, identical to the committed note: 14 cycles of slack at every width.

Hand-off views
--------------

``make views`` on the final database of run 09 with ``flow/views.tcl`` of this work. The read-back (``flow/views_check.tcl``) failed on its first run: the functional SDC, written in a session with both corners, named the fast-corner copy of the SRAM library, and OpenSTA warned when reading it; the check also stopped on its own script twice. The SDC of each mode is now written in a session of the slow corner alone. The second read-back passed: every file present, neither SDC sources a file, the LEF abstract with both Liberty models (189 signal pins each), each SDC and the SPEF of its corner on the netlist in OpenSTA with no warning and every driver that has loads annotated (387 drivers without loads are not), the GDS in KLayout with the LEF's outline, and 8 chains of 11,450 flops.

Mutants
-------

Mutants run with the case edges among the bench runs (commit 5bcce44, ``signoff run --only mutants``): 25 of 30 caught, bar 26, with the same five survivors as run 09. What each attempt showed:

- The bench case ``edges`` (``model/gen_cases.py``): strips of 8 and 9 rows back to back, so that flush rows meet the strip edges above and below every center, strips whose last pixel lies at column 0 (survivor 11's closed strip at column 0) and one that ends mid-row (a misplaced ``pix_in_last``), run paced and with random gaps and output stalls. It passes on the RTL and caught neither 11 nor 19, nor any other survivor.
- Patience: with ``patience = 40`` the prover's command lines still set 20 s of CPU for each proof (``prlimit --cpu=20``), as at 4; the help of the mutants check gives about a minute to each. A higher patience does not let the prover decide.
- Assertions: the mutants check reads the RTL without its assertions (``--ignore-assertions`` and ``chformal -remove`` in its Yosys script), so an assertion in an RTL unit catches no mutant; and its mutated netlist is flat and keeps none of the registers' names, so a bench assertion on an internal register cannot be compiled against it. No assertion was added.

The row stays in ``signoff/pending`` with these findings.

CI
--

A rehearsal of CI on commit f8ffae9: ``.ci/run`` on a fresh clone, with an empty HOME and only ``/usr/local/bin``, ``/usr/bin`` and ``/bin`` on PATH. It passed in 2,452 s. The clean build's clock-tree stage ran on the machine at the same time, so the times are upper bounds. Where the time went, from the lines that ``make test`` prints:

=========================================================== ========
Step                                                        Time (s)
=========================================================== ========
RTL checks (lock, design, bench, coverage, mutants), 6 jobs 274
synth                                                       198
floorplan                                                   44
pdn                                                         172
global_place (8 threads)                                    1,850
the two above side by side                                  2,265
``signoff run --early`` on the global-placement database    138
floorplan check                                             43
fanout and Vt checks                                        6
=========================================================== ========

The timing-driven global placement takes three quarters of CI, with its two repair passes at 8 threads. CI stops before the repair and legalization of ``make place`` (255 s in the clean build), which saves little. The first rehearsal, on commit 0bbb732, failed at the design check: the two runs of the case ``edges`` made 14 bench runs, and design.json allows 12. They moved to ``[[extra_bench]]``.

Sign-off
--------

``signoff run signoff/jxl_rf.toml -j 8 --record`` on commit a235ef0 and the final database of run 09 took 1,959 s, beside the clean build's routing stage::

    figures: bench_latency_slack_cycles=14 bench_mpixel_per_s=265.15 synth_cells=1.0953e+05 die_area_um2=42524 core_area_um2=40714 cell_area_um2=15458 wire_length_um=6.1426e+05 power_mw=80.038 period_ns=0.943 setup_slack_ns=0.010422 hold_slack_ns=0.00655 timed_endpoints=58538 exceptions=19 excepted_endpoints=23685 max_delays_ns=10.943
    SIGNOFF OPEN jxl_rf (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die-area goal passes at 42,523.7 um2 (at most 42,524). Not applicable: antenna (the kit has no antenna rules), frozen, rebuilt, levels and faults (nothing of theirs is listed), and record, since ``--record`` wrote the 15 figures to ``runs/signoff.csv`` instead of comparing them. The file changes in three figures: 19 exceptions, 23,685 excepted endpoints and 58,538 timed endpoints, against 20, 27,316 and 58,542. These are the figures of this database; the clean build of the closure commit will have to be compared with them.

ECO routing
-----------

Decided: the ECO stage keeps its full second routing. The evidence is in run records 08 and 09 and summed up in the plan (Routing and the ECO); no new routing run was made. The flow therefore routes the block in detail twice, about 90 minutes each, which makes a clean ``make signoff`` about six hours long.
