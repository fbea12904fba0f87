The 1.06 GHz grade rebuilt after the grade split
================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` of the 1.06 GHz grade (no ``GRADE``), from an empty build folder in a fresh clone of commit 25f1c64. That commit holds the speed grade configuration and flow selection (the grade variable, ``CLK_PERIOD_PS`` in the SDCs, synthesis and the project's timing scripts, the grade settings files) and the exception breakdown without ERROR lines. The question is whether the grade still builds as released.

The call started at 20:50 UTC and ran synthesis to routing. The session it ran in ended during the ECO stage, which killed it. The same command, started again at 02:06 UTC in the same clone and build folder, found the stamps of synthesis to routing valid by content and began at the ECO stage; it ended at 04:43 UTC with exit 0. The build is therefore two calls of one command, not one; nothing was changed between them. The first call shared the machine with exploration runs of the fast grade, and the second with the fast grade's clean builds (runs 16a and 16b, 8 threads), so the times are not those of a machine alone.

============= ======== ========================================================================
Stage         Time (s) Result against run 13 (commit 194aae2)
============= ======== ========================================================================
synth         230      the same report (``cmp``)
floorplan     45       the same
pdn           170      the same
global_place  2,201    the same
place         331      the same
cts           3,555    the same
route         7,337    the same; detailed router peak 37.3 GB
eco           6,477    the same reports (``jxl_rf_eco.rpt``, before, after, slew): setup +13.2 ps at SS, hold +8.6 ps at FF, 0 violations
eco_vt        200      the same five reports
finish        84       the same layout picture and GDS check; the GDS equals run 13's apart from the dates of its 167 library and structure records (a record-by-record digest with the dates zeroed); the final netlist and DEF are equal
views         945      the same LEF, netlist, SS Liberty, clock, worst-path and views reports; the functional SDC differs only in its date line
own checks    618      every check passed (below)
signoff run   2,614    ``SIGNOFF OPEN jxl_rf (not signed off): 27 passed; open: mutants``
============= ======== ========================================================================

The peak resident set of the second call was 41.1 GB (``/usr/bin/time``); the first call's figure was lost with its session.

The sign-off run's figures equal run 13's, and ``runs/signoff.csv`` came out equal to the committed file: setup +11.0 ps at SS (0.010993 ns), hold +8.6 ps at FF, 265.15 Mpixel/s, 79.9 mW, 15,396 um2 of cells, 42,524 um2 die. The mutants stay open as listed, 25 of 30 caught with the same five survivors.

The exception breakdown of the functional mode differs from run 13's in two ways, both from commit 25f1c64: it prints no ``[ERROR STA-2204]`` line (run 13's had four), and two exceptions print ``$clk_period`` where run 13's printed ``943``, since the SDC now takes the period from ``CLK_PERIOD_PS``. Their start points, endpoints and counts are the same.

Own checks, from the same call: the floorplan, fanout and SLVT checks (825 of 122,203 cells SLVT, 0.7%), the four-state simulation, the latency note, the clock figures, the worst paths, the exception breakdown, the LEF footprint against ``runs/13_lef_footprint.txt``, and the scan shift simulation on the final database (8 chains, 11,450 flops, 2,069 shift cycles) passed.

The grade therefore rebuilds as released on commit 25f1c64. The commits after it change shared flow files for the fast grade behind settings whose shared values keep the released behaviour (port register step for named inputs, useful skew at inner endpoints, the ECO split's input slack, and the inputs untimed during global placement). They change the stage keys of the 1.06 GHz grade, so its next build redoes every stage from the floorplan.

``make cts THREADS=8`` of the 1.06 GHz grade from an empty folder in a fresh clone of commit ad1fca1, which holds all of those changes, ran from 05:06 to 06:39 UTC beside the fast grade's clean build (synth 201 s, floorplan 44 s, pdn 161 s, global_place 2,005 s, place 213 s, cts 3,028 s). Its synthesized netlist and the reports of synthesis, floorplan, global placement (timing and scan chains), placement and the clock tree (timing, cells, tree, stage report) equal run 13's (``cmp``). Routing, the ECO and sign-off were not run on that commit: the ECO split step's change for the fast grade (commit 7ec1d14) is reached in the 1.06 GHz grade only through its shared setting, which is empty there, and no run shows that grade's ECO on it. Commits after ad1fca1 change only comments and documents in the files that the 1.06 GHz grade reads.
