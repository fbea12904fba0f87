Clean build with the ECO's split step
=====================================

The machine of run record 11 was replaced and its build folders were lost, so the block was built again from an empty build folder in a fresh clone. ``make route THREADS=8`` started at 02:12 on commit e330aab. While it ran, the ECO stage gained the split step below (commits 658ca2c to f1fb6d1), which changes only ``flow/eco.tcl``, ``flow/config_eco.tcl`` and the plan. When the routing stage had ended, the clone took commit f1fb6d1, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in the same folder from 05:27. Its stamps from synthesis to the clock tree matched the keys of f1fb6d1: ``make -n signoff``, run while the routing stage was running, listed that stage and the stages after it and no earlier one, and the second call began at the ECO stage. The build is therefore two calls of make on one folder, not the single call that the closure asks for. Apart from short reading sessions of one thread, the build had the machine to itself.

ECO split step
--------------

The clean build of run record 11 missed the slew limit at FF on 18 loads of one 111-load net, because the ECO judges slew on the routing stage's wires and then routes every net again. The ECO now splits each net of 32 loads or more whose worst load is within 35% of the slew limit at either corner: the half of its loads farther from the driver, along the longer side of their spread, moves to a copy of the driver placed at that half's centre and fed from the same inputs (plan, Routing and the ECO). The step was tried first on this build's placed database with placement parasitics, in a scratch script that is not kept: nine nets split, and legalization moved no cell farther than 8 um.

Stages
------

============= ======== ===========================================================================================
Stage         Time (s) Result
============= ======== ===========================================================================================
synth         153      the same netlist as run 11
floorplan     31
pdn           137
global_place  1,923    timing-driven, 8 chains stitched
place         249      WNS -3.5 ps, TNS -10.4 ps at SS, as in run 11
cts           2,333    setup WNS +0.1 ps at SS; hold WNS +23.2 ps at SS and +20.0 ps at FF, as in run 11
route         6,880    0 overflow, 0 detailed-route violations; setup +15.2 ps at SS, hold -4.1 ps at SS and +4.6 ps at FF, as in run 11
eco           6,477    20 nets split, 22 delay cells, 2 port buffers, 4 resized, 2 to SLVT; routed again from the guides, 0 violations
eco_vt        222      2 drivers to SLVT; 0 pins left over the slew limit
finish        83
views         964      every view written and read back
============= ======== ===========================================================================================

Placement, the clock tree and routing repeated run 11 to the tenth of a picosecond. The stage times differ from run 11's on the replaced machine.

ECO
---

Report of the stage (``build/jxl_rf/eco/jxl_rf_eco.rpt``); the split and delay-cell lines are shortened::

    Before, slow: setup WNS 15.2 ps, TNS 0.0 ps, hold WNS -4.1 ps, TNS -4.1 ps
    Before, fast: setup WNS 213.0 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps
    Slew round 1: 12 pins over the limit, 6 drivers changed
    Slew round 2: 0 pins over the limit, 0 drivers changed
    Net net6529: 111 loads, worst at 74% of the slew limit; 55 loads moved to eco_split_9, a copy of place6529 (BUFx10_ASAP7_75t_L)
    Net net7570: 117 loads, worst at 75% of the slew limit; 59 loads moved to eco_split_17, a copy of place7570 (BUFx10_ASAP7_75t_L)
    Net net8700: 36 loads, worst at 88% of the slew limit; 18 loads moved to eco_split_5, a copy of place8700 (BUFx2_ASAP7_75t_L)
    ...
    Nets split for the slew margin: 20
    Hold round 4: 1 endpoints below 8.0 ps, 1 delay cells, WNS now 8.3 ps
    Cells to SLVT: 2; cells resized: 4; cells inserted: 44; cells moved, resized or new: 48; cells beside them: 101; nets routed again: 343
    Wires removed ahead of routing from the guides: 122353 nets
    Detailed route violations: 0
    After, slow: setup WNS 13.2 ps, TNS 0.0 ps, hold WNS 28.3 ps, TNS 0.0 ps
    After, fast: setup WNS 216.1 ps, TNS 0.0 ps, hold WNS 8.6 ps, TNS 0.0 ps

The 20 split nets are placement-repair buffer nets of 32 to 117 loads, with their worst load at 65% to 88% of the limit. After the second routing six pins on two nets were over the limit, neither of them a split net: the input of a hold delay cell fed by the new ``scan_in[1]`` port buffer at 359.4 ps, and the output of the pass 0 line buffer's capture flop ``capture_q[178]`` and its four loads at 321.6 to 322.7 ps. The Vt stage gave that port buffer and one capture flop of the pass 0 line buffer their SLVT twins, and no pin was then over the limit::

    Round 1: eco_port_119993 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL
    Round 1: u_pass0_lines.capture_q\[178\] from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    Round 1: 6 pins over the slew limit, 2 drivers to SLVT
    Round 2: 0 pins over the slew limit, 0 drivers to SLVT

The ECO took 6,477 s, of which the second detailed routing was about 95 minutes at a peak of about 38 GB.

.. image:: img/12_final.png

The routed block (``build/jxl_rf/final/jxl_rf.png``). Placed cells by unit, with routing left out, are in ``img/12_units.png``, written by ``openroad -python scripts/layout_picture.py --units``.

Sign-off
--------

``make signoff`` ran the sign-off beside the views and the own checks. The sign-off run took 2,803 s, wrote its figures to ``runs/signoff.csv`` (``--record``) and ended::

    figures: bench_latency_slack_cycles=14 bench_mpixel_per_s=265.15 synth_cells=1.0953e+05 die_area_um2=42524 core_area_um2=40714 cell_area_um2=15396 wire_length_um=6.119e+05 power_mw=79.9 period_ns=0.943 setup_slack_ns=0.010993 hold_slack_ns=0.00858 timed_endpoints=58538 exceptions=19 excepted_endpoints=23685 max_delays_ns=10.943
    SIGNOFF FAIL jxl_rf (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical failed on one item alone, the pending row of run record 11's slew miss, which the clone's commit still listed::

    FAIL  electrical   13 of 14 items passed, 790 s
            fail pending/slew/*/FF: nothing fails under the pending row jxl_rf:electrical:slew/*/FF: remove the row

Every slew item passed. The row left ``signoff/pending`` in commit 50db174. The mutants stay open as listed (25 of 30, the same five survivors). Everything else passed: setup +11.0 ps at SS, hold +8.6 ps at FF, DRC, LVS, the die-area goal at 42,524 um2, IR drop and power at 79.9 mW. ``make signoff`` therefore stopped with an error after the own checks had ended.

A second sign-off run of the same database, on commit 50db174 without the stale row and without ``--record`` (``signoff run -j 6`` in another clone, 2,970 s, beside the first run's last half hour), ended::

    PASS  electrical   13 of 13 items passed, 954 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_slack_cycles=14 bench_mpixel_per_s=265.15 synth_cells=1.0953e+05 die_area_um2=42524 core_area_um2=40714 cell_area_um2=15396 wire_length_um=6.119e+05 power_mw=79.9 period_ns=0.943 setup_slack_ns=0.010993 hold_slack_ns=0.00858 timed_endpoints=58538 exceptions=19 excepted_endpoints=23685 max_delays_ns=10.943
    SIGNOFF OPEN jxl_rf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the figures with run 11's record, which that commit still held. IR drop is 0.73% on VDD and 0.90% on VSS.

Own checks
----------

From the same ``make signoff``, on its final database; all passed (658 s):

- the floorplan check on the placed database;
- the fanout check on the floorplan's database: 4,314 window and sigma registers, at most 7 loads against 24;
- the SLVT share on the final database: 825 of 122,203 cells (0.7%); the same script on the placed database, as ``make checks`` runs it, gave 0.1%;
- the scan shift simulation on the final database: 8 chains, 11,450 flops, 2,069 shift cycles;
- the four-state simulation;
- the latency note: rewritten unchanged, with 14 cycles of slack at every width;
- the clock figures, one corner a session: ``clk`` reaches its 11,039 registers at 265.1 to 368.0 ps at SS (mean 291.9, skew 102.9) and 154.8 to 246.7 ps at FF (mean 176.7, skew 91.9); the six SRAM clock pins lead the ``clk`` registers' mean by 19.7 to 55.7 ps at SS and 8.7 to 25.8 ps at FF (estimates). The integration notes carry the full tables;
- the exception breakdown of each mode.

Worst paths
-----------

``make worst-paths`` on the final database, one corner a session, functional mode. Depth counts the cells on the data path; HPWL is the summed bounding box of its nets. No SRAM is on any of the twenty.

Setup at SS::

     1.     11.0 ps  depth 11  HPWL   110.2 um  SRAM no   pix_out_ready (port) -> u_output.store[39]/D (control and APB)
     2.     12.0 ps  depth 11  HPWL   109.7 um  SRAM no   pix_out_ready (port) -> u_output.store[37]/D (control and APB)
     3.     12.9 ps  depth 11  HPWL   109.8 um  SRAM no   pix_out_ready (port) -> u_output.store[38]/D (control and APB)
     4.     12.9 ps  depth 11  HPWL   109.8 um  SRAM no   pix_out_ready (port) -> u_output.store[41]/D (control and APB)
     5.     13.1 ps  depth 11  HPWL   109.8 um  SRAM no   pix_out_ready (port) -> u_output.store[40]/D (control and APB)
     6.     13.9 ps  depth 11  HPWL   109.6 um  SRAM no   pix_out_ready (port) -> u_output.store[42]/D (control and APB)
     7.     14.2 ps  depth 11  HPWL   109.6 um  SRAM no   pix_out_ready (port) -> u_output.store[44]/D (control and APB)
     8.     14.5 ps  depth 11  HPWL   110.1 um  SRAM no   pix_out_ready (port) -> u_output.store[46]/D (control and APB)
     9.     15.0 ps  depth 11  HPWL   109.7 um  SRAM no   pix_out_ready (port) -> u_output.store[43]/D (control and APB)
    10.     15.1 ps  depth 11  HPWL   109.6 um  SRAM no   pix_out_ready (port) -> u_output.store[47]/D (control and APB)

In run 11 the worst setup path ran inside the block, from ``u_control.stage_phase`` to the pass 0 SAD magnitude (+14.1 ps). Here the ten worst start at the ``pix_out_ready`` port, under its input budget, and end in the output stage's store. The ports and their budgets are those of run 11, and placement, the clock tree and routing repeated it, so the change comes from the ECO: its split nets, its delay cells or its second routing. Which of them was not traced.

Hold at FF::

     1.      8.6 ps  depth 11  HPWL   214.0 um  SRAM no   u_pass0.g_lane[1].u_sad.g_patch.magnitude[75]/QN (pass0) -> u_gaborish.out_pixel[21]/SI (gaborish)
     2.      8.7 ps  depth  9  HPWL   229.5 um  SRAM no   u_pass0.g_lane[1].u_sad.sad[13]/QN (pass0) -> u_gaborish_window.g_slice[1].g_row[1].g_stored.pixel_q[2]/SI (lines and windows)
     3.      9.4 ps  depth 11  HPWL   219.2 um  SRAM no   u_pass0.multiplier_plain[10]/QN (pass0) -> u_cfg_cdc.shadow[181]/SI (control and APB)
     4.      9.7 ps  depth 13  HPWL   208.8 um  SRAM no   u_pass0.g_lane[0].u_weight.neighbor_at_distance[5]/QN (pass0) -> u_gaborish_window.tag_q[18]/SI (lines and windows)
     5.      9.9 ps  depth  9  HPWL   227.9 um  SRAM no   u_pass0.sigma_slot[3]/QN (pass0) -> u_cfg_cdc.shadow[6]/SI (control and APB)
     6.     10.0 ps  depth 10  HPWL   208.0 um  SRAM no   u_pass0.g_lane[0].u_sad.g_patch.magnitude[118]/QN (pass0) -> u_gaborish_window.g_slice[2].g_row[1].g_stored.pixel_q[30]/SI (lines and windows)
     7.     10.1 ps  depth 13  HPWL   526.7 um  SRAM no   u_input.stream_tag[11]/QN (control and APB) -> u_gaborish_window.history[10]/SI (lines and windows)
     8.     10.1 ps  depth 14  HPWL   451.5 um  SRAM no   u_input.stream_tag[8]/QN (control and APB) -> u_gaborish_window.history[8]/D (lines and windows)
     9.     10.3 ps  depth 10  HPWL   267.9 um  SRAM no   u_pass0_lines.capture_q[196]/QN (lines and windows) -> u_pass0_lines.capture_q[194]/SI (lines and windows)
    10.     10.4 ps  depth 10  HPWL   216.5 um  SRAM no   u_pass0.g_lane[1].u_sad.sad[15]/QN (pass0) -> u_gaborish.center_delay[28]/SI (gaborish)

The hold paths carry delay cells, which the depth counts. The SI endpoints are scan paths between neighbouring flops of a chain, timed in the functional mode too.

Line-buffer read paths at SS, from each SRAM to the capture registers that it feeds (estimates, on the SRAM's typical-only view): 591.0 ps (pass 0, ``u_sram0``) to 641.3 ps (Gaborish) of slack.

Release run
-----------

``signoff run --release -j 8`` on this database, on commit fa898ce with the renewed record, started at 08:10 beside the last 20 minutes of the second sign-off run and took about 40 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL jxl_rf (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutants are judged against 85%, and 83.3% was measured (25 of 30, the same five survivors); a release allows no open item. Every other check passed, the comparison with the renewed record among them. This is the verdict of release 1.0, which is therefore not signed off.
