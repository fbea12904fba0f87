Flow SDC, clock tree and routing
================================

Commits 9cd3f34 (placement) and d0b2fcf (clock tree and routing), ``make place``, ``make cts`` and ``make route`` at 8 threads from an empty build folder. The flow now reads ``constraints/jxl_rf_flow.sdc``, the functional SDC with ``test_mode``, ``scan_en`` and ``scan_in`` left free. Placement buffers ``scan_en`` like any other input, and hold repair sees the shift paths from each scan flop to the next one's SI pin. Sign-off still reads the two mode SDCs, which hold the test inputs by case analysis.

Placement
---------

The first placement gave ``scan_en`` the pixel inputs' 380 ps budget against ``clk``. Its buffer tree reached the SE pins about 480 ps after the port, so the worst setup paths were SE pins at -15.8 ps and repair worked on them. Shift mode gives ``scan_en`` half of a 10 ns period, so the flow SDC now times it from the clock edge. The second placement::

    Worst slack at SS: -1.3 ps
    Total negative slack at SS: -2.6 ps
    u_pass1.skip_slot/D (SDFHx1_ASAP7_75t_L)  868.25  869.58   -1.33 (VIOLATED)
    u_input.bank_used[1]/D (SDFHx1_ASAP7_75t_L)  878.46  879.57   -1.11 (VIOLATED)
    Timing Repair Buffer                   6727     585.26
    Total                                116287   23009.02

Read with the shift SDC and placement parasitics, the worst slew is 359.8 ps against the 320 ps limit on ten pins (``u_pass0_lines.capture_strobe[6]/SI`` the worst), and no SE pin is among them. Run 06, with ``scan_en`` held by the functional SDC, left it unbuffered.

Clock tree
----------

The stage took 40 minutes. The first attempt stopped after its repairs, in the report of the ``pclk`` tree, which walked into the tree builder's dummy loads (buffers with no output net). The stage now skips them and saves the database before its reports.

Hold repair now sees the shift paths. It found 7,504 endpoints and inserted 9,636 hold buffers, then 131 more after the SRAM taps were chosen again. Run 03 held ``scan_en`` low, so these paths were not timed there. The database holds 126,924 instances, 4,883 of them taps::

    slow: setup WNS -1.0 ps, TNS -1.3 ps, hold WNS 23.6 ps, TNS 0.0 ps
    fast: setup WNS 171.4 ps, TNS 0.0 ps, hold WNS 20.0 ps, TNS 0.0 ps
    Total number of Buffers Inserted: 711.
    Total number of Sinks: 11462.
    pclk tree: 24 buffers over registers in 55.1 x 23.2 um

SRAM clock lead over the registers that write the SRAM or capture its data, at the slow corner, measured after repair. Each tap is now chosen again after repair, and every lead is ahead of its registers, where run 03 left pass 1's west SRAM 16.8 ps behind.

=============================== ========= =========
SRAM                            Run 03    Run 07
=============================== ========= =========
Gaborish                        37.1      40.9
Pass 0, west                    54.2      42.0
Pass 0, east                    51.1      47.2
Pass 1, west                    -16.8     44.9
Pass 1, east                    52.1      47.5
Pass 2                          20.0      22.4
=============================== ========= =========

Routing
-------

Global routing had no overflow (20.5% of the resources used, 800,807 um of wire). Repair with global-route parasitics then ran once more::

    after global route:  worst slack max -76.01, worst slack min -35.42
    after repair:        worst slack max -10.45, worst slack min 10.69
    Inserted 840 hold buffers.

Setup repair stopped at -9.4 ps on ``u_pass1.skip_slot/D``, the endpoint that also leads the placement report.

Detailed routing at 8 threads left 19,518 violations after its first iteration (31.5 minutes, 37.0 GB peak), most of them on M2: 6,429 end-of-line keep-outs, 3,979 rechecks and 1,564 shorts. The second iteration ended at 2,190 violations after 38 minutes (39.1 GB peak). The route was still running when this record was written, so it has no final count, extracted timing or wire length.

.. image:: img/07_place.png

Own checks
----------

=============================== ================================================================ =============
Check                           Result                                                           Database
=============================== ================================================================ =============
``make checks``, fanout         4,314 window and sigma registers, at most 7 loads, limit 24      floorplan
``make checks``, SLVT share     246 of 111,398 cells (0.2%), limit 32%                           placement
``make four-state``             no control output unknown after reset, 200 ``clk`` samples       synthesis
``make latency-note``           28 W + 103 to 28 W + 106 cycles, 14 cycles of slack at 7 widths  bench
``make scan-shift``             8 chains, 11,450 flops, every chain passes, 585 s                clock tree
``scripts/check_floorplan.tcl`` passes, chains as planned                                        placement
=============================== ================================================================ =============

``signoff run --early`` on the placed database passed lock, placement, exceptions, constrained and sdc.

Not run in this record: GDS, the final database, the timing views and the full ``signoff run``. The ECO stage was not run either, since it needs the sign-off parasitics.
