The fast grade's clean build with resistance-aware global routing
================================================================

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
============= ======== ==============================================================================

The stages up to the clock tree repeat run 16b's reports, so the checkpoint after the clock tree (setup at SS within -43 ps, hold buffers in, port paths included) is met again at -22.1 ps, with the worst paths of run record 16. They took 69 minutes against 2 h 30 min in run 16b, which shared the machine with a second build.

Scan hops
---------

``scripts/scan_hops.py`` on the clock tree stage's database counted 11,442 hops in 8 chains and 9,238 hold cells on them (9,236 BUFx2 RVT), on 7,263 hops. 11,413 hops are 20 um long or less and carry 9,219 of the cells; none is longer than 90.3 um, and the 29 hops over 20 um carry 19 cells. The chains are ordered by placement (``flow/scan_stitch.tcl`` stitches by location after global placement), so, as in the 1.06 GHz grade (run record 15), the hold cells do not come from the hops' length and no placement order removes them: they come from the hold margin of the repair and the clock skew between neighbouring flops. Cells per hop: 0 on 4,179 hops, 1 on 5,947, 2 on 878, 3 on 296, 4 on 81, 5 on 43, 6 on 18.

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
