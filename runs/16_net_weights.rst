Net weights of the timing-driven global placement
=================================================

Both timing-driven passes of global placement print ``GPL-0106 Timing-driven: worst slack -5e-09`` in both grades, while the stage's own report reads -152.9 ps at SS in the 1.06 GHz grade and -244.9 ps in the fast grade (run record 15). This record finds the nets behind that figure, takes them out of the fast grade's passes, and gives the runs of the fast grade that followed, up to the checkpoint after the clock tree.

Where the -5 ns comes from
--------------------------

The passes weigh each net by the slack that the resizer keeps for it (``rsz::find_resize_slacks``): the slack at the net's driver, after a repair of slew, capacitance and fanout. A timing session on the global placement database of the 1.06 GHz grade's rebuild on commit 25f1c64, which equals run 13's, ran that same command with the flow SDC and placement parasitics (``rsz::resize_slack_preamble``, ``rsz::find_resize_slacks``, ``rsz::resize_worst_slack_nets``). Its worst tenth of nets, 10,542 of them, began::

    apb_paddr[0]   -4.99999997e-09
    apb_paddr[1]   -4.99999997e-09
    apb_pwdata[26] ... apb_pwdata[31]   -4.99999997e-09
    _036286_       -1.002e-10
    ...
    _044884_       +8.89e-11   (the last of the worst tenth)

``apb_paddr[1:0]`` and ``apb_pwdata[31:26]`` load no cell of the synthesized netlist (``grep`` finds no connection to them in ``jxl_rf_synth.v``). OpenSTA gives each of these ports a slack of -5,000 ps, its input delay below zero (``get_property slack_max``), while ``report_checks -through`` and ``-from`` the port find no path. The placer's options name a maximum net weight (``-timing_driven_net_weight_max``) and the share of nets that it weighs (``-timing_driven_nets_percentage``), and its log prints the worst slack of that share. If it scales each weight between the worst slack of the share and the last one, as those options suggest, the real worst net, at -100.2 ps, sits 3.7% of the way from the last (+88.9 ps) to the worst (-5,000 ps) and gets that part of the extra weight, and every other real net less. The placer's source is not on this machine and was not read, so this share is reasoned from the options and the log, not measured.

With the input delays of the unloaded inputs removed in the same session, the worst tenth begins at the real net ``_036286_``, -100.2 ps.

A second finding came from the same session: ``unset_input_delay`` on a port removes nothing unless it names the delay's clock. After ``unset_input_delay [get_ports scan_en]``, as ``flow/global_place.tcl`` wrote it for the fast grade's ``gpl_time_scan_enable 0``, ``scan_en`` still read +254.4 ps and ``apb_paddr[0]`` -5,000 ps; with ``-clock clk`` and ``-clock pclk`` both read INF. Runs 15a and 15b therefore placed with ``scan_en`` timed, not untimed as run record 15 first said.

The change
----------

Commit e12e2fa adds ``gpl_time_unloaded_inputs``. Where it is 0 (the fast grade), global placement removes, for every clock, the input delay of each input port that loads no cell, and prints them; at that point these are the eight APB inputs and the eight ``scan_in`` ports, which the chains join only after global placement. The constraints are read again in full before the stage's reports. The same commit names ``clk`` in the unset of ``scan_en``. The 1.06 GHz grade keeps both delays (setting 1), so that it rebuilds as released.

Run 16a: unloaded inputs and scan_en untimed
--------------------------------------------

``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record`` from an empty folder in a fresh clone of commit e12e2fa, started at 02:49 UTC, beside the 1.06 GHz grade's rebuild (routing ECO to sign-off, 8 threads). It was stopped in the clock tree stage, after placement had been read.

============= ======== ==============================================================================
Stage         Time (s) Result
============= ======== ==============================================================================
synth         236
floorplan     38
pdn           167
global_place  2,579    GPL-0106 -174.7 ps in the first pass and -218.0 ps in the second
place         720      -43.4 ps WNS, -13,937.6 ps TNS at SS, worst on ``scan_en`` into SE pins
============= ======== ==============================================================================

A timing session on each stage's database (flow SDC, placement parasitics) read the same figures again and then the functional paths alone, with ``scan_en`` held at 0. Run 15a's databases, read the same way, give the comparison:

========================== ======================== ========================
At SS                      Run 15a (commit 79a9fe2) Run 16a (commit e12e2fa)
========================== ======================== ========================
global_place, all paths    -244.9 ps                -2,558.2 ps (``scan_en``)
global_place, functional   -244.9 ps, TNS -18,057.9 -166.5 ps, TNS -33,477.4
place, all paths           -10.3 ps                 -43.4 ps (``scan_en``)
place, functional          -10.3 ps, TNS -37.1      -31.3 ps, TNS -875.0
========================== ======================== ========================

With ``scan_en`` untimed during global placement, the passes' repair buffers its net for fanout alone, and the placement stage's repair then has a 2.5 ns scan-enable tree to mend as well as the functional paths. It left both worse than run 15a. Commit 611b90c therefore times ``scan_en`` again in the fast grade (``gpl_time_scan_enable 1``) and keeps the unloaded inputs untimed.

Run 16b: the clean build with scan_en timed
-------------------------------------------

``make signoff GRADE=fast THREADS=8 SIGNOFF_ARGS=--record`` from an empty folder in a fresh clone of commit 611b90c, started at 04:08 UTC, beside the end of the 1.06 GHz grade's rebuild (its views and sign-off run) and then a 1.06 GHz build to the clock tree on a later commit (8 threads each).

============= ======== ==============================================================================
Stage         Time (s) Result
============= ======== ==============================================================================
synth         241
floorplan     44
pdn           185
global_place  2,157    GPL-0106 -174.7 ps and -231.4 ps; the stage's report -166.4 ps WNS, -67,370.8 ps TNS at SS
place         541      -4.9 ps WNS, -31.5 ps TNS at SS (run 15a: -10.3 ps, -37.1 ps); 540 of 114,587 cells SLVT (0.5%)
============= ======== ==============================================================================

The worst placed paths run into ``u_pass2_window.history[*]`` (-4.2 ps) in the path-delay group. Global placement reads 78.5 ps better than run 15a at its worst but has 3.7 times its total negative slack; after the placement stage's repair, both worst and total are better than run 15a's. The clock tree stage follows.

Checkpoint after the clock tree (run 16b)
-----------------------------------------

The clock tree stage took 5,755 s (run 15a: 4,383 s at 6 threads), beside the 1.06 GHz grade's build to the clock tree. The port register step moved 195 registers on 25 leaf nets with 13 buffers, and useful skew at inner endpoints moved 204 registers with 39 buffers and left 38 failing endpoints whose outgoing paths had no room. Setup repair ended at -21.8 ps on 6 endpoints; hold repair then put in 9,582 and 12 buffers (run 15a: 10,155) to +20.0 ps at FF. The stage's report reads::

    slow: setup WNS -22.1 ps, TNS -78.2 ps, hold WNS 25.7 ps, TNS 0.0 ps
    fast: setup WNS 167.6 ps, TNS 0.0 ps, hold WNS 20.0 ps, TNS 0.0 ps
    clk mean register arrival: slow 302.9 ps, fast 180.1 ps

The checkpoint of the plan, setup at SS within -43 ps after the clock tree stage with propagated clocks and hold buffers in, port paths included, is met: -22.1 ps by the stage's report (run 15a: -50.1 ps). A separate timing session on the saved database (flow SDC, placement parasitics, ``STAGE=cts``) read -31.3 ps at SS and +20.0 ps hold at FF, which also meets it; the 9 ps between the two readings were not traced (in run 15a the separate session read 5 ps better than the stage). 1,337 of 125,121 cells are SLVT (1.1%).

The worst endpoints in that session are the west input paths from ``pix_in_valid``, all into ``u_input``::

    u_input.bank_used[1]/D    -31.3 ps
    u_input.bank_used[2]/D    -30.6 ps
    u_input.bank_count[32]/D  -25.9 ps
    u_input.bank_used[0]/D    -20.7 ps
    u_input.bank_count[17]/D  -14.5 ps
    u_output.pix_out_data[2]/D -6.7 ps (from pix_out_ready)

The configuration shadow's paths into ``skip_slot``, the second group of worst paths in run 15a, are no longer among them. The path-delay group (resets and port feed-throughs) has +19.8 ps at ``pix_in_ready``.

Routing (run 16b)
-----------------

The routing stage of the same call started at 06:38 UTC. From its log, up to the start of detailed routing at about 07:15:

- Global routing: no overflow; 952,617 um of wire, against 798,105 um in run 13's routing stage at 943 ps. The legalized wire length at the end of the clock tree stage was 611,210 um, against 533,801 um in run 15a and 534,596 um in run 13: 14.5% more than run 15a, which placed with the same grade and the -5 ns weighting.
- Setup repair with global-route parasitics: from -255.8 ps (1,170 endpoints, worst ``u_pass0.g_lane[2].u_sad.g_patch.negative[11]/D``) to -37.9 ps on 17 endpoints, worst ``u_input.bank_used[2]/D``. Run 13's routing stage went from -87.7 ps to +0.016 ps.
- Hold repair with the same parasitics: from -103.3 ps to -10.5 ps on ``u_pass0_lines.write_pixel_q[35]/D``, with 36 buffers (RSZ-0064: not all endpoints within the margin).

The stage ended at 08:59 UTC after 8,227 s (detailed router peak 41.0 GB), with no global-route overflow and no detailed-route violation. Its report reads::

    slow: setup WNS -197.8 ps, TNS -2716.1 ps, hold WNS 2.9 ps, TNS 0.0 ps
    fast: setup WNS 165.8 ps, TNS 0.0 ps, hold WNS -7.0 ps, TNS -17.4 ps

The worst setup path runs from ``rst_n`` (and at -142.0 ps from ``u_core_reset_sync.second_stage``) into ``u_pass0_lines.pixel_strobe[1]/D``. Six BUFx2 hold buffers of this stage (``hold24556`` to ``hold24559``, ``hold24137``, ``hold24138``) sit on it, on nets of 1 to 11 loads; the last drives 30 fF with a 250 ps slew and takes 133 ps. The capture register and the ``write_pixel_q`` registers whose hold the stage repaired (-103.3 ps at ``write_pixel_q[25]``) are on ``clknet_leaf_21_run_clk[1]``, whose clock reaches the capture pin of that path at 374.1 ps at SS in the stage's report, 71 ps after the mean arrival of the ``clk`` registers at the clock tree stage (302.9 ps), while ``pixel_strobe[0]`` is on another leaf net. So a late leaf net of the tree, seen at global route, drew hold buffers into logic shared with a setup path, and the ECO's Vt swaps cannot take back 198 ps: run 16b will not meet setup. On the clock tree stage's database (flow SDC, placement parasitics) the same path had +158.1 ps of slack and no hold buffer, its capture clock arriving at 295.6 ps at SS through ``clkbuf_leaf_21_run_clk[1]`` (54.2 ps on that buffer alone, against 24 to 39 ps on the levels above it). The capture clock therefore arrived 78.5 ps later with the routed parasitics than with the clock tree stage's estimate. The routed database gives that leaf net 125.2 um of wire for 20 sinks, its guides mostly on M2 and M3 (47.9 and 68.4 um, 20.5 um on M4, 31.3 um on M5), against 58.9 um for ``clknet_leaf_95_run_clk[1]`` and 42.7 um for ``clknet_leaf_9_clk_regs``; the net above it, ``clknet_4_9__leaf_run_clk[1]``, has 171.3 um, mostly on M4 and M5. The clock tree stage estimates clock wires with M5's resistance (``set_wire_rc -clock -layer M5``), so a long leaf net routed on M2 and M3 arrives later than estimated. That this explains the whole 78.5 ps was not computed before the session ended. The ECO stage of the same call was stopped at 09:07 UTC, since it could not end within the session.

The timing-driven passes, now weighing real slacks, placed with more wire; the global-route parasitics of that wire cost the block far more than the placement estimates showed. Whether the slack gained at placement (-4.9 against -10.3 ps) is worth the wire at routing is not settled by one routed run: run 15a's placement was never routed.

Run 16c: the wider port register step, stopped
----------------------------------------------

The clock tree stage alone (``openroad flow/cts.tcl``, 6 threads) on run 16b's placed database, on commit 51d00ce: port register target 30 ps past the mean, a buffer taken out again where its registers end more than 38 ps past the mean at either corner, and registers kept where their outgoing paths have less than one step and 10 ps of slack. It ran beside run 16b's detailed routing and was stopped after the port register step, at 08:25 UTC, when the machine had 4 GB of memory left and the step's report showed that it had not reached its aim:

- 14 buffers on 25 leaf nets (run 16b: 13); 5 buffers were taken out again past the limit.
- ``clknet_leaf_9_clk_regs``, whose registers capture the worst path into ``u_input.bank_used``, stayed at 316.2 ps (13.9 ps past the mean). The timing session above had put that net's six failing registers at 340.5 ps with one buffer, 38.2 ps past the mean, just over the limit, so the buffer was most likely one of the five taken out; the report does not print the arrival at which a buffer was taken out, so this is not shown.
- Three leaf nets kept their clock for their outgoing paths, which read -51.2 to -98.0 ps. That slack is read before the stage's timing repair, so the check judges paths that the repair would mend; this is a weakness of the check as written.

A finer step (a smaller buffer, or a limit nearer the clock check's 43.5 ps) and an outgoing check after repair are left for the next run.
