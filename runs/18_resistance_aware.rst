Resistance-aware global routing of the fast grade
=================================================

Run 16b, the clean build of the fast grade on commit 611b90c, met the checkpoint after the clock tree with -22.1 ps at SS, and then ended its routing stage at -197.8 ps (run record 16). This record finds where the routing stage lost the time, changes the global router's layer assignment for the fast grade (commit ed6fa87), and gives run 18, which routes run 16b's clock tree database again with that change.

Where the clock moved
---------------------

A timing session on each database of run 16b (flow SDC, both corners) read the clock arrival of each of the 11,045 ``clk`` register pins: on the clock tree stage's database with placement parasitics, as that stage judged it; on the same database after a global route as ``flow/route.tcl`` runs it, with global-route parasitics; again after a resistance-aware global route (``global_route -resistance_aware``); and on the routed database with the routing stage's extracted SPEF. Arrivals are the midpoint of early and late, as the port budgets take them.

======================================== ========= ======== ======== ======== ===========
Parasitics, run 16b's databases          SS mean   SS min   SS max   SS sd    FF max
======================================== ========= ======== ======== ======== ===========
clock tree stage, placement estimate     302.9 ps  254.2    350.4    11.6     221.4
global route as in route.tcl             316.6     261.2    457.4    17.3     330.8
global route, resistance-aware           293.0     241.0    331.4    12.6     198.5
routed, extracted                        287.3     238.6    409.9    17.6     290.9
======================================== ========= ======== ======== ======== ===========

Against the clock tree stage, the routed arrivals were 15.6 ps earlier on average, but the registers of nine leaf nets of the pass 0 clock (``run_clk[1]``) came 34.9 to 87.5 ps later:

================================ ======== ============= ==================== =========
Leaf net, mean shift at SS       Sinks    Global route  Resistance-aware     Routed
================================ ======== ============= ==================== =========
``clknet_leaf_21_run_clk[1]``    20       +134.9 ps     -15.4 ps             +87.5 ps
``clknet_leaf_22_run_clk[1]``    20       +89.3         -13.7                +57.2
``clknet_leaf_20_run_clk[1]``    20       +85.1         -13.3                +52.8
``clknet_leaf_27_run_clk[1]``    20       +76.7         -12.8                +46.4
``clknet_leaf_63_run_clk[1]``    20       +76.7         -13.0                +46.3
``clknet_leaf_28_run_clk[1]``    20       +76.1         -13.7                +45.7
``clknet_leaf_26_run_clk[1]``    20       +75.6         -13.7                +45.6
``clknet_leaf_64_run_clk[1]``    11       +90.8         -15.0                +43.6
``clknet_leaf_96_run_clk[1]``    20       +101.7        -11.4                +34.9
================================ ======== ============= ==================== =========

The path to the registers of ``clknet_leaf_21_run_clk[1]`` shows where: at FF, the stage from ``clkbuf_4_9__f_run_clk[1]`` through its 171 um net to the leaf buffer and on to a register's clock pin took 50.9 + 8.5 ps with placement parasitics and 103.4 + 59.0 ps routed, where the leaf net's 32.3 fF gave the clock pin a slew of 178.1 ps. The route guides in the routed database put that leaf net's 125.2 um of wire mostly on M2 (47.9 um of guide) and M3 (68.4 um), and the other late leaf nets also largely on M2 and M3, while the nets between clock buffers kept to M4 to M7, the clock layers that ``set_routing_layers -clock`` names. M2 and M3 have 46.2 and 36.3 ohm per um in the kit's layer RC, against 19.3 for M5, on which the clock tree stage estimates clock wire. The router's source is not on this machine, so why the leaf nets left the clock layers was not read; the guides show that they did.

Where the routing stage lost the time
-------------------------------------

The routing stage's steps up to its incremental global route were run again on run 16b's clock tree database in one session (8 threads), with the worst slacks read after each step:

=================================================== ============ ===========
Step, global-route parasitics                       Setup at SS  Hold at FF
=================================================== ============ ===========
global route                                        -256.0 ps    -103.6 ps
``repair_design``                                   -255.8       -103.3
``repair_timing -setup``                            -37.9        -103.3
``repair_timing -hold`` (36 hold buffers)           -37.9        -10.5
detailed placement, incremental global route        -199.3       -46.4
=================================================== ============ ===========

The path from ``rst_n`` into ``u_pass0_lines.pixel_strobe[1]`` read +149.3 ps after the global route and -11.4 ps after hold repair, which had put four BUFx2 hold buffers on it for the hold of ``u_pass0_lines.write_pixel_q``, whose capture clock is ``clknet_leaf_21_run_clk[1]``. After detailed placement and the incremental global route, the last hold buffer drove 25.7 fF instead of 2.6 fF, and the one before it 20.9 fF instead of 8.5 fF, so the path read -199.3 ps, close to the -197.8 ps of the routed database. How the new buffers' nets grew that much was not traced; detailed placement moved no cell more than 26.1 um.

The late leaf nets are thus the first cause: they made the hold misses that the stage's hold buffers then served on logic shared with the reset path.

Resistance-aware global routing
-------------------------------

The same global route with ``-resistance_aware``, on the same database, took 11 min 50 s against 5 min 8 s, gave 943,047 um of wire against 952,617 um, and read -38.9 ps setup at SS and +10.3 ps hold at FF before any repair, against -256.0 and -103.6 ps. None of the nine leaf nets arrived late (table above).

Commit ed6fa87 sets ``route_resistance_aware 1`` for the fast grade (``flow/grade_fast_late.tcl``); ``flow/route.tcl`` and ``flow/eco.tcl`` pass it to every call of the global router, including the incremental ones, since each call sets the option anew. The 1.06 GHz grade keeps it off. The same commit unsets the port register step's limit and reserve of run 16c again, so that the grade's clock tree stage is that of run 16b.

Run 18
------

The routing stage onward of commit ed6fa87, run stage by stage (``openroad flow/route.tcl``, then ``eco``, ``eco_vt``, ``finish`` and ``views``, 8 threads) in a fresh clone, on a build folder that holds run 16b's databases up to the clock tree. Run 16b's clock tree stage is the one that commit ed6fa87 builds: the commits between them change only comments in ``flow/global_place.tcl``, and the port register step's settings, which ed6fa87 sets back. Started at 10:32 UTC.

The routing stage's log gave, step by step:

=================================================== ============ =========== ==================================
Step                                                Setup at SS  Hold at FF  Notes
=================================================== ============ =========== ==================================
resistance-aware global route                       -38.92 ps    +10.18 ps   10 min 53 s, 943,047 um of wire
``repair_design``                                                             304 buffers
``repair_timing -setup``                            -20.13                    486 endpoints worked; 4 left, the
                                                                              worst ``u_input.bank_used[1]/D``
``repair_timing -hold``                                          +15.0       21 endpoints, 22 buffers
detailed placement, incremental global route        -20.37       +14.76      the stage's global route report
=================================================== ============ =========== ==================================

Against run 16b's routing stage at the same point (-199.3 ps and -46.4 ps in the replay above), the late leaf nets are gone and the stage put in 22 hold buffers, not 36. The worst path is again a west input into ``u_input``, as at the clock tree checkpoint. Detailed routing's first iteration took 35 min 6 s at a peak of 37.9 GB. The run then ended with its session, when the machine was shut down during the router's later iterations; its build folder was on that machine, so no routed database of run 18 exists, and its detailed-route and extracted figures were never read. Run record 19, a clean build of the same flow from an empty folder, carries it on.
