ECO routed from the guides, Vt stage and fourth sign-off run
============================================================

Commit 67ee020: ``make eco``, ``make eco-vt`` and ``make finish`` at 8 threads, then ``make views`` at 4, on the routed database of run 07. The sign-off run ends ``SIGNOFF OPEN`` with only the mutants open.

Why the routing changed
-----------------------

In run record 08 the detailed router stopped with DRT-1231 at ``u_pass0_window.g_slice[6].g_row[3].g_stored.pixel_q[15]/SE`` in every run. Its log shows that the router swept every region of the block in its first iteration even with the old wires kept: track assignment covered 489,325 vertical wires, against 489,065 in the full routing of run 07. Pin access found an access point for every pin (``#stdCellPinNoAp = 0``). The flop and its neighbours in the row were unchanged and had the LVT masters of run 07.

The router was then started alone on the edited database that the second run of record 08 saved, with every signal and clock wire removed and the guides kept. This was a scratch script, not kept, stopped by hand. It passed 70% of its first iteration with no DRT-1231 and 7,264 violations, against 7,324 at the same point in run 07's routing. The cause inside the router was not traced. The stage now removes every signal and clock wire after its incremental global route, and the router lays the whole block again from the guides. The routing takes as long as before, since the router swept the whole block in any case.

A second change: a flop over the slew limit that is SLVT already takes the next drive strength of the SLVT family, as in the first run of record 08.

ECO stage
---------

Report of the stage (``build/jxl_rf/eco/jxl_rf_eco.rpt``), with the flow SDC and the parasitics of the routing stage; the delay-cell lines are left out::

    Before, slow: setup WNS -16.2 ps, TNS -301.9 ps, hold WNS 6.2 ps, TNS 0.0 ps
    Before, fast: setup WNS 234.1 ps, TNS 0.0 ps, hold WNS -2.9 ps, TNS -2.9 ps
    Setup round 5: 10 paths to 1 endpoints below 5.0 ps, 1 cells to SLVT, WNS now 5.2 ps
    Slew round 1: 41 pins over the limit, 10 drivers changed
    Slew round 2: 16 pins over the limit, 4 drivers changed
    Slew round 3: 0 pins over the limit, 0 drivers changed
    Port buffer eco_port_0 on test_mode
    Port buffer eco_port_1 on scan_in[7]
    Port buffer eco_port_2 on scan_in[1]
    Hold round 4: 9 endpoints below 8.0 ps, 1 delay cells, WNS now 4.0 ps
    Nets routed again that reach a scan-enable pin: 3
    Cells to SLVT: 175; cells resized: 6; cells inserted: 98; cells moved, resized or new: 103; cells beside them: 216; nets routed again: 728
    Wires removed ahead of routing from the guides: 122415 nets
    Detailed route violations: 0
    After, slow: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 24.7 ps, TNS 0.0 ps
    After, fast: setup WNS 232.6 ps, TNS 0.0 ps, hold WNS 6.6 ps, TNS 0.0 ps

The 98 new cells are 95 delay cells (``HB1xp67``) and the 3 port buffers. The "After" lines come from parasitics extracted from the routed ECO database.

Detailed routing took 87.7 minutes and 40.7 GB at its peak, in one attempt. The violations after each iteration were 19,659, 2,195, 1,266, 25, 2, 2 and 0 (run 07: 19,518, 2,190, 1,216, 28, 0). The whole stage took 108 minutes.

Vt stage
--------

The extracted parasitics put 12 pins over the 320 ps slew limit at SS, up to 371.4 ps at ``eco_hold_020799/A``. They lie on 5 nets whose routing changed. ``flow/eco_vt.tcl`` gives each driver its SLVT twin, which keeps the outline, the pins and the wires, so the ECO's parasitics stay valid. Its report::

    Before, slow: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 24.7 ps, TNS 0.0 ps
    Before, fast: setup WNS 232.6 ps, TNS 0.0 ps, hold WNS 6.6 ps, TNS 0.0 ps
    Round 1: eco_port_220798 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL
    Round 1: _106956_ from INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL
    Round 1: place8489 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    Round 1: u_pass0_lines.capture_q\[174\] from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    Round 1: u_pass0.g_lane\[1\].u_sad.g_patch.neighbor_first\[32\] from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    Round 1: 12 pins over the slew limit, 5 drivers to SLVT
    Round 2: 0 pins over the slew limit, 0 drivers to SLVT
    Cells to SLVT: 5
    After, slow: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 24.7 ps, TNS 0.0 ps
    After, fast: setup WNS 232.6 ps, TNS 0.0 ps, hold WNS 6.6 ps, TNS 0.0 ps

Final database
--------------

``make finish`` reads the Vt stage's database. All 1,189,103 via references of the DEF reach the GDS as filled via cells.

.. image:: img/09_final.png

Own checks
----------

=============================== ================================================================ =============
Check                           Result                                                           Database
=============================== ================================================================ =============
``scripts/check_vt.tcl``        123,060 cells, 1,350 SLVT (1.1%), limit 32%                      final
``scripts/scan_shift.py``       8 chains, 11,450 flops, every chain passes, 642 s                final
=============================== ================================================================ =============

The first scan-shift run on the final database failed on every chain, in its structure trace only; the simulation passed. The trace looked for the ``test_mode`` gate as an AND2 whose B pin is the ``test_mode`` net itself, and that net now reaches the gates through the port buffer ``eco_port_0``. The trace now also takes the nets that ``test_mode`` reaches through buffers. The run above is the second, on the same netlist. The fanout, four-state, latency and floorplan checks read the synthesized netlist, the floorplan and the bench, which this run did not change, and were not run again.

Sign-off
--------

The pending rows on setup, hold, slew and port buffers were removed first. ``signoff run signoff/jxl_rf.toml -j 10 --record`` on the final database and GDS took 36 minutes::

    PASS  electrical   13 of 13 items passed, 608 s
    PASS  slack        42 of 42 items passed, 622 s
    PASS  power        4 of 4 items passed, 988 s
    OPEN  mutants      1 of 2 items passed, 1268 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1840 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_slack_cycles=14 bench_mpixel_per_s=265.15 synth_cells=1.0953e+05 die_area_um2=42524 core_area_um2=40714 cell_area_um2=15458 wire_length_um=6.1426e+05 power_mw=80.038 period_ns=0.943 setup_slack_ns=0.010422 hold_slack_ns=0.00655 timed_endpoints=58542 exceptions=20 excepted_endpoints=27316 max_delays_ns=10.943
    SIGNOFF OPEN jxl_rf (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================== =========== =========
Figure              Run 07      Run 09
=================== =========== =========
Setup WNS (ns)      -0.01616    +0.010422
Hold WNS (ns)       -0.002894   +0.00655
Cell area (um2)     15,452.2    15,458.3
Wire (um)           614,250     614,264
Power (mW)          80.029      80.038
=================== =========== =========

The setup, hold, slew and port-buffer misses of run 07 are gone, and so are their pending rows. The figures of this run are in ``runs/signoff.csv``. The drc check ran the deck on 89 of the die's 442 windows, and lvs traced metal and vias to the cells' pins with the SRAMs as black boxes, since the kit has no LVS deck; both are notes of the tool.

A second run, ``make signoff THREADS=6`` on commit 07d9eb4, rebuilt no stage, since every stage's content key matched, and took 52 minutes. It ran the fanout, SLVT, four-state and latency checks, which all passed with the figures of run 07. It then ran the SLVT check and the scan-shift simulation on the final database, which passed as above, and the full sign-off with the figures compared against ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN jxl_rf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` has not been run from an empty build folder in one call. Run 07 built placement, the clock tree and routing from an empty folder, and the later stages ran in this record on the committed content.

Still open:

- Mutants: 25 of 30, bar 26. Its pending row gives the five survivors.
- Cell count: the final database holds 127,949 instances besides fill, taps included (``report_design_area``: 24,028 um2 with the SRAMs), where run 07's routed database held 127,851 (24,021 um2). The requirements estimate about 50,000 placed cells (``lock_cells`` in ``signoff/pending``).
- Setup has 10.4 ps of margin and hold 6.6 ps, both at the worst corner. The SRAM paths are estimates, since its timing views are typical only.
