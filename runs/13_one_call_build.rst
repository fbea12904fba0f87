One clean build in one call
===========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once, in one call, from an empty build folder in a fresh clone of commit 194aae2, from 10:26 to 15:46 UTC (5 h 20 min of wall time, a peak resident set of 41.2 GB). Commit 194aae2 has the RTL, constraints and flow of the release commit f1fb6d1; the commits between the two change only documents, run records, the record of figures and the pending list. Before the run, ``signoff/pending`` held the mutants row alone.

During the early stages the machine was shared with short work: a sign-off run of the mutants alone (``--only mutants``, about four minutes, from the pdn stage on) and three single-thread timing sessions on run 12's databases during global placement. From the clock tree stage to the end, the build had the machine to itself.

Stages
------

============= ======== =================================================================================================
Stage         Time (s) Result
============= ======== =================================================================================================
synth         210      the netlist of run 12
floorplan     42
pdn           177
global_place  2,085    timing-driven, 8 chains stitched; WNS at SS as in run 12
place         265      WNS -3.5 ps, TNS -10.4 ps at SS, as in run 12
cts           2,919    the clock tree and timing reports of run 12
route         5,246    0 overflow, 0 detailed-route violations; setup +15.2 ps at SS, hold -4.1 ps at SS and +4.6 ps at FF
eco           5,230    the report of run 12 line for line: 20 nets split, 22 delay cells, 2 port buffers; 0 violations
eco_vt        251      2 drivers to SLVT; 0 pins left over the slew limit
finish        100      the layout picture is byte for byte that of run 12
views         991      every view written and read back
============= ======== =================================================================================================

The reports of the global placement, placement, clock tree, routing, ECO and Vt stages are equal to run 12's (``cmp`` and ``diff``), and so is the layout picture, so the run repeated run 12 at 8 threads. Against run 12, synthesis to the power grid took 29 to 37% longer (the mutants run shared them), global placement and placement 6 to 8% longer and the clock tree 25% longer, while routing and the ECO took 24% and 19% less; the detailed router's peak was 38.7 GB in the routing stage and 40.2 GB in the ECO. The causes of the time differences were not looked into.

The layout is ``img/12_final.png`` of run record 12, and the placed cells by unit ``img/12_units.png``.

Sign-off
--------

``make signoff`` ran the sign-off run beside the views and the project's own checks. The sign-off run took 2,666 s, wrote its 15 figures to ``runs/signoff.csv`` (``--record``; the file came out equal to the committed one) and ended::

    OPEN  mutants      1 of 2 items passed, 2288 s
    figures: bench_latency_slack_cycles=14 bench_mpixel_per_s=265.15 synth_cells=1.0953e+05 die_area_um2=42524 core_area_um2=40714 cell_area_um2=15396 wire_length_um=6.119e+05 power_mw=79.9 period_ns=0.943 setup_slack_ns=0.010993 hold_slack_ns=0.00858 timed_endpoints=58538 exceptions=19 excepted_endpoints=23685 max_delays_ns=10.943
    SIGNOFF OPEN jxl_rf (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exited 0. Every check passed apart from the mutants, which stay open as listed: 25 of 30 caught against a bar of 26, the same five survivors (5, 9, 11, 19 and 21). Setup is +11.0 ps at SS, hold +8.6 ps at FF, the die-area goal holds at 42,524 um2, and IR drop is 0.73% on VDD and 0.90% on VSS (``report.json`` of the run).

The mutants run during the pdn stage ran the mutants alone on commit 194aae2 with ``patience = 40`` in a scratch copy of the configuration (``signoff run --only mutants -j 6``, 241 s). It gave the same 25 of 30, and its proofs again ran under ``prlimit --cpu=20``, as the pending row says.

Own checks
----------

From the same ``make signoff`` (501 s for the views' reports, then the floorplan, SLVT and scan checks); all passed:

- the floorplan check, with the utilization at the floorplan 55.95% against 56%;
- the fanout check on the floorplan's database;
- the SLVT share: 144 of 111,342 cells (0.1%) on the placed database and 825 of 122,203 (0.7%) on the final database;
- the four-state simulation, and the latency note, rewritten unchanged with 14 cycles of slack at every width;
- the scan shift simulation on the final database: 8 chains, 11,450 flops, 2,069 shift cycles (702 s);
- the clock figures, the worst paths and the exception breakdown, one corner or mode a session: each of their six reports, and the views' timing report, is equal to run 12's (``cmp``), so the clock tables of the integration notes and the worst paths of run record 12 stand for this build.

The worst setup path
--------------------

Run record 12 left open why the ten worst setup paths moved from inside the block, in run 11, to the ``pix_out_ready`` port. The path to ``u_output.store[39]/D`` was read at SS, one corner a session (``scripts/one_corner.tcl`` with ``report_checks -fields {fanout cap slew}``), on run 12's routing-stage database with its SPEF and on its final database with the views' SPEF. Its cells are the same in both; two of them changed delay::

                                      route     final
    _191698_/Y (AND2x2), loads         3         4
    _191698_/Y, load                   3.4 fF    7.4 fF
    _191698_/Y, delay                  37.2 ps   45.0 ps
    _191902_/Y (XOR2x2), delay         46.9 ps   51.3 ps
    slack at u_output.store[39]/D      +24.0 ps  +11.0 ps

The new load on ``_191698_/Y`` is ``eco_split_9/A``, the BUFx10 copy of ``place6529`` that the ECO's split step made for the 111-load net ``net6529``. The copy takes its input from the net that feeds the driver it copies, so the net on the way from ``pix_out_ready`` into the output stage gained a BUFx10 input, and the path lost 13 ps. The split step does not judge the slack of that input net (plan, Routing and the ECO). The rest of the path is the port's budget: 420 ps of input delay after the mean register arrival (306.6 ps at SS with the late derate), a capture flop of the output stage clocked at 260.1 ps, two input buffers (a 30 ps hold buffer that the clock tree stage added, and the port buffer), nine logic cells, and a 37-load repair buffer into the store's AO221.
