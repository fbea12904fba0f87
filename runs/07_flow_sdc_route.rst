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

Detailed routing at 8 threads took 87 minutes and 39.1 GB at its peak. The violations after each iteration were 19,518, 2,190, 1,216, 28 and 0, those of the first mostly on M2 (6,429 end-of-line keep-outs, 3,979 rechecks and 1,564 shorts). The whole stage took 116 minutes. Report of the stage, with parasitics extracted from the routed database and the flow SDC::

    Global route overflow markers: 0
    Detailed route violations: 0
    M2 152971.72um 24%, M3 215392.37um 35%, M4 128850.57um 20%, M5 43088.26um 7%, M6 63417.31um 10%, M7 10427.97um 1%
    slow: setup WNS -16.2 ps, TNS -301.9 ps, hold WNS 6.2 ps, TNS 0.0 ps
    fast: setup WNS 234.1 ps, TNS 0.0 ps, hold WNS -2.9 ps, TNS -2.9 ps

=================== =========== ============= ============
Figure at SS or FF  Clock tree  Global route  Extracted
=================== =========== ============= ============
Setup WNS (ps)      -1.0        -10.45        -16.2
Setup TNS (ps)      -1.3        not read      -301.9
Hold WNS (ps)       +20.0       +10.7         -2.9
=================== =========== ============= ============

The worst setup path runs from ``u_control.stage_phase[2]``, clocked at 323.5 ps, to ``u_pass0.g_lane[0].u_sad.g_patch.magnitude[42]``, clocked at 246.3 ps, so it loses 77 ps to skew. The worst hold path is a shift path from ``u_pass0.g_lane[0].u_sad.sad[31]`` (clock 147.6 ps) through three hold buffers to the SI pin of ``u_pass0_window.g_slice[0].g_row[3].g_stored.pixel_q[7]`` (clock 238.1 ps). The chain links two branches of the tree 90 ps apart. The extracted parasitics also give 45 pins over the 320 ps slew limit, up to 381.3 ps, most of them on the outputs of SDFHx1 flops that drive a scan input besides their functional loads.

``make finish`` wrote the final database, the DEF, the netlist and the GDS in two minutes. All 1,189,640 via references of the DEF reach the GDS as filled via cells.

.. image:: img/07_final.png

Placement, for comparison:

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

Sign-off
--------

``signoff run signoff/jxl_rf.toml -j 8`` on the final database and GDS of commit d0b2fcf took 38 minutes::

    FAIL  electrical   8 of 13 items passed, 560 s
            fail slew/func/SS: 33 pins over; worst _195706_/B2 0.3813 ns (at most 0.32)
            fail slew/func/FF: 12 pins over; worst _162693_/B2 0.3294 ns (at most 0.32)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[1], scan_in[7]
    FAIL  slack        39 of 42 items passed, 564 s
            fail setup/func/SS: -0.01616 ns (at least 0), u_control.stage_phase[2]/QN to u_pass0.g_lane[0].u_sad.g_patch.magnitude[42]/D; 36 of 23468 endpoints miss, by 0.3019 ns in all
            fail hold/func/FF: -0.002894 ns (at least 0), u_pass0.g_lane[0].u_sad.sad[31]/QN to u_pass0_window.g_slice[0].g_row[3].g_stored.pixel_q[7]/SI
            fail hold/shift/FF: -0.002894 ns (at least 0), same path
    OPEN  mutants      1 of 2 items passed, 1919 s
    ERROR record       0 of 1 items passed, 0 s
    figures: die_area_um2=42524 core_area_um2=40714 cell_area_um2=15452 wire_length_um=6.1425e+05 power_mw=80.029 period_ns=0.943
    SIGNOFF FAIL jxl_rf (not signed off): 25 passed; failed: slack, electrical, record; open: mutants

The other 25 checks passed, among them drc, lvs, routing, ir, power, gatesim, equiv, rtl, crossings, clocks and sdc. The shift mode's slew misses are the same 33 pins as the functional mode's, and no SE pin is among them, so the pending row on ``scan_en`` slew is removed. The scan inputs 1 and 7 have no port buffer because the chains are stitched after ``buffer_ports``. The misses stand in ``signoff/pending`` with these figures. The record check failed because the project had no recorded figures yet. A second full run with ``--record`` (``-j 10``, 40 minutes) wrote ``runs/signoff.csv``. Every figure of that run equals the first run's, That run ended ``SIGNOFF FAIL`` only on the record check's own pending row, which was then removed. A third full run (``-j 12``, 30 minutes) on the same database, with the figures committed, ends::

    SIGNOFF OPEN jxl_rf (not signed off): 26 passed; open: mutants, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

So every miss of the sign-off run is listed in ``signoff/pending``.

The drc check ran the deck on 89 of the die's 442 windows, and lvs traced metal and vias to the cells' pins with the SRAMs as black boxes, since the kit has no LVS deck. Both are notes of the tool.

Own checks on the final database: ``scripts/check_vt.tcl`` counts 122,962 cells with 1,170 SLVT (1.0%), and the scan-shift simulation passes on all 8 chains (568 s). ``make views`` wrote the abstract LEF, the netlist, both SPEF files, the SS and FF timing models and both mode SDCs.

Not run: the ECO stage. It needs the sign-off parasitics, and it routes every signal net again, which takes about two hours at this size. The setup, hold and slew misses above are what it has to repair.
