The 1.06 GHz grade on the RTL whose APB port waits for the status synchronizers
================================================================================

Commit b3b8b1c holds ``apb_pready`` low for two more ``pclk`` cycles after the APB side's internal reset, so that the first ``STATUS`` read after ``apb_presetn`` returns what the core holds (design review C1). The change adds two flops to ``rf_apb_regs``, so the grade is laid out again from synthesis. The first call of the flow was stopped in its routing stage; the second, with resistance-aware global routing (commit e7ca6d1), built the layout that this record signs.

The mend and its test
---------------------

The status synchronizers and the crossing's acknowledge synchronizers are cleared by the APB side's internal reset and carry the core's values two ``pclk`` edges after its release, but the port was ready from the first edge after it. A ``STATUS`` read waiting across the reset, or set up in the two cycles after the release, returned ``busy``, ``shadow_valid`` and ``protocol_error`` as 0. The port now stays in wait states two more cycles, so ``apb_pready`` rises at the fifth ``pclk`` edge after ``apb_presetn`` rises.

The bench run ``protocol_error`` stops strip B after W + 3 pixels, so that the core holds ``busy``, ``shadow_valid`` and ``protocol_error`` at 1, and pulses ``apb_presetn`` 13 times with ``STATUS`` reads that wait across the reset, are set up 0 to 4 cycles after the release, or are set up in the first cycle in which ``apb_pready`` is high. Each must return 0xD. On the RTL before the mend the run fails at its first read after an idle pulse::

    first STATUS read after an apb_presetn pulse with the core idle: expected 0000000c got 00000000

A scratch copy of the bench without that check, not kept, failed 12 of the 13 pulses there; only the read set up 4 cycles after the release returned 0xD. On the mended RTL ``signoff run signoff/jxl_rf.toml --only lock,design,bench,coverage,mutants,faults -j 4`` passed lock, design, bench (16 of 16), coverage and faults (3 of 3, the new ``tests/faults/status_before_sync.patch`` among them), with the mutants open at 25 of 30 and the same five survivors.

The first call
--------------

``make own-checks THREADS=8`` in a fresh clone of 5599a2a with the mended ``rf_apb_regs.sv``, from an empty folder, at 09:30 UTC. A CI rehearsal ran beside global placement, which took 1,625 s against about 1,000 s alone.

============= ======== ===============================================================================
Stage         Time (s) Result
============= ======== ===============================================================================
synth         139
floorplan     27
pdn           119
global_place  1,625    beside a CI rehearsal
place         163      setup -4.4 ps at SS (run 20: -3.1 ps)
cts           1,577    setup -0.7 ps, TNS -0.7 ps at SS; hold +20.0 ps at FF (run 20: -10.5 ps, +20.0 ps)
route         stopped  global route -299.8 ps setup, -248.9 ps hold; after its repairs -172.0 ps and -89.5 ps
============= ======== ===============================================================================

The routing stage's global route read::

    worst slack max -299.75
    worst slack min -248.93

where run 21's read -44.32 and -4.19. The clock pin step found 99 register pins over 45 ps, the worst ``u_pass0_lines.capture_q[97]/CLK`` at 294.6 ps, and put in 16 buffers, which brought the worst register pin to 56.3 ps. Repair at global route then took setup from -319.6 to -83.6 ps, and hold from -224.9 to -96.6 ps with 8 hold buffers (``RSZ-0064 Unable to repair all hold checks within margin``). After legalization and the incremental route the stage read -172.0 ps setup and -89.5 ps hold. The call was stopped at the start of detailed routing.

Where the clock went
--------------------

A session on the clock tree stage's database ran the stage's global route and read the worst paths. Both pass through the pass 0 clock ``run_clk[1]``, whose tree put the channel registers 617 ps after the clock source at SS, against 273 ps for their pass 0 arithmetic neighbours on ``arith_clk[1]``:

============================================ =============== ============ ================= ==============
Net of ``run_clk[1]`` (run 22, first call)   Driver at (um)  Box (um)     Global route (um) Run 20's tree
============================================ =============== ============ ================= ==============
``clknet_0_run_clk[1]``                      57.5, 109.4     85.7         117.4             west, to mouth
``clknet_2_2_0_run_clk[1]``                  110.3, 129.1    104.1        176.1             at the mouth
``clknet_3_4_0_run_clk[1]``                  57.5, 107.5     72.5         201.8             west
``clknet_4_9__leaf_run_clk[1]``              110.3, 115.8    91.0         256.5
``clknet_leaf_26_run_clk[1]``                57.5, 109.6     37.8         194.4
============================================ =============== ============ ================= ==============

The branch points of the tree fall on the pass 0 SRAM pair (x 59.7 to 109.1 um), and the obstruction-aware tree puts each buffer on the nearer side, so the tree crosses the pair four times on its way to the channel registers: west at x = 57.5 um, east at 110.3 um, west, east, and west again for the leaf. The placement estimate takes each crossing as a straight 53 um wire. The route guides show that the global router took none of them over the SRAMs: every crossing runs under the SRAM row, at y = 60 to 75 um, and the leaf net lies on M2 (65 guide boxes) and M3 (45). In run 20's tree the first branch went to the channel's mouth, below the SRAM row, and the tree crossed the pair once.

Three global routes of that database, each in a session of its own at 8 threads, read:

============================================================ =========== ===========
Global route on the first call's clock tree                  Setup (SS)  Hold
============================================================ =========== ===========
as in ``flow/route.tcl``                                     -299.8 ps   -248.9 ps
no track reserve on M5 to M7 over the SRAMs                  -637.4 ps   -165.3 ps
resistance-aware layer assignment (``-resistance_aware``)    -30.1 ps    +4.3 ps
============================================================ =========== ===========

Resistance-aware layer assignment is what run 18 found for the fast grade, where leaf nets of the same clock also lay on M2 and M3. Commit e7ca6d1 turns it on for both grades, in the shared late settings, and a44d408 takes the fast grade's own copy of the setting out.

The second call
---------------

``make own-checks THREADS=8`` again in the same clone and folder, with the setting of e7ca6d1, from 12:05 UTC. The changed settings file is an input of the clock tree stage and later, so the call started at the clock tree, whose database and reports came out as in the first call. ``make signoff-run THREADS=8 SIGNOFF_ARGS=--record`` ran beside the last of the own checks, on the clone brought to commit a44d408 (the flow's inputs of the 1.06 GHz grade equal to the call's).

============= ======== ===============================================================================
Stage         Time (s) Result
============= ======== ===============================================================================
cts           1,246    as in the first call
route         3,762    global route -30.1 ps setup, +4.3 ps hold; 4 clock pin buffers (worst pin 72.9 to 40.8 ps); after repair +0.2 ps and +15.0 ps; 93 hold buffers; routed -30.1 ps setup at SS (TNS -385.0 ps), hold +0.7 ps at FF, no violation; detailed router peak 39.5 GB
eco           3,014    123 cells SLVT, 24 nets split, 2 port buffers, 6 delay cells for hold; setup +8.7 ps at SS, hold +9.3 ps at FF, 0 violations; peak 40.3 GB
eco_vt        75       3 pins over the slew limit, whose driver has no SLVT twin left; setup +8.7 ps
finish        37
views         359      views written and read back; the LEF footprint equals release 1.0's
own checks    259      every check passed (below), with the scan shift after them
signoff run   1,382    ``SIGNOFF FAIL jxl_rf (not signed off): 27 passed; failed: electrical; open: mutants``
============= ======== ===============================================================================

The sign-off run failed the slew check on three pins at SS, in both modes::

    fail slew/func/SS: 3 pins over; worst _194295_/A 0.3223 ns (at most 0.32), _108190_/A 0.3223 ns (at most 0.32)

The three are loads of ``u_pass0_lines.capture_q[76]`` (``SDFHx1_ASAP7_75t_SL``), a register in pass 0's channel at x = 77.6 um whose loads sit west of ``u_pass0_lines.u_sram0`` at x = 55.9 to 57.8 um, so its net runs round the SRAM row. A session at SS on the routing stage's database and SPEF read those pins at 341.6 ps. The ECO's slew rounds gave the register its SLVT twin, after which it read under the limit on the ECO's parasitics, and the second routing took it to 322.3 ps. Commit 3fa75a8 makes the slew rounds judge against a limit 5% below the cells' own (304 ps), so that drivers that end near the limit also take the next drive strength. Every other check passed but the mutants, which stay open under their pending row.

================================== =================== ===================
Figure (sign-off)                  Run 22              Run 21
================================== =================== ===================
Setup WNS at SS, functional mode   +8.7 ps             +7.1 ps
Hold WNS, worst mode and corner    +9.3 ps (FF)        +8.4 ps (FF)
Signal slew at SS, worst pin       322.3 ps (fails)    under 320 ps
Clock slew at TT, worst pin        30.6 ps             48.6 ps
Clock skew, ``clk`` at SS          79.3 ps             127.7 ps
Port skew, ``clk`` at SS           19.5 ps (of 47.2)   25.2 ps
Throughput (bench ``workload``)    265.15 Mpixel/s     265.15 Mpixel/s
Power (bench workload, typical)    80.1 mW             80.1 mW
SRAMs' part of the power           35.8 mW             35.7 mW
Static IR drop, VDD / VSS          0.65% / 0.80%       0.66% / 0.90%
Cells, synthesized                 110,805             110,201
Cells, final database              123,781             123,310
SLVT share of the final cells      0.7% (886 cells)    0.7% (882 cells)
Cell area                          15,547.6 um2        15,479.0 um2
Wire length                        641,689 um          601,452 um
================================== =================== ===================

Synthesis gave 604 cells more than run 20 for two more flops; how the mapping moved was not read. Resistance-aware layer assignment put more wire on M4 to M7, and the wire length rose by 6.7%. Power and every figure of a path through an SRAM rest on the SRAM's typical-only model and are estimates. The figures are in ``runs/signoff.csv``.

.. image:: img/22_final.png

.. image:: img/22_units.png

Every own check passed: fanout, the Vt share (886 of 123,781 final cells SLVT, 0.7%), the reset path check, the four-state simulation, the latency note (14 cycles of slack at every width), the clock figures, the worst paths, the exception breakdown, the LEF footprint against release 1.0, the floorplan check and the scan shift simulation on the final database (8 chains, 11,460 flops).

``make clock-figures`` (no derate, extracted parasitics): ``clk`` insertion 260.6 to 341.4 ps at SS (mean 287.7, skew 80.8 ps) and 149.3 to 219.1 ps at FF (skew 69.8 ps). The SRAM clock pins lead the mean of the ``clk`` registers by 16.9 to 42.3 ps at SS, ``u_pass0_lines.u_sram0`` by 30.8 ps (8.5 ps in run 21). ``make worst-paths``: the worst path is 8.7 ps, into pass 0's SAD magnitudes, and the path from ``pix_out_ready`` into ``u_output.pix_out_data[4]`` reads 11.5 ps.

Unchecked
---------

- Run 22's layout is not signed off: it fails the slew check on three pins. The layout with the ECO's slew margin is not part of this record.
- Why the clock tree crosses the pass 0 SRAM pair four times in this placement and once in run 20's was read from the buffer positions only, not from the tree builder.
- Survivor numbering and the mutants' draw were the same as in run 21 (25 of 30); no new survivor appeared with the new bench reads.
