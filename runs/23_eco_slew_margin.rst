The ECO's slew rounds with a margin
===================================

Run 22's layout failed sign-off's slew check on three loads of ``u_pass0_lines.capture_q[76]`` at SS, 322.3 ps against 320 ps, after the ECO's second routing (run record 22). Commit 3fa75a8 makes the ECO's slew rounds judge the cells against a limit 5% below their Liberty limit of 320 ps, set on the design during the rounds and lifted after them, so that drivers that end near the limit also take the next drive strength or their SLVT twin. This run builds that commit from the ECO stage on.

The build
---------

``make own-checks THREADS=8`` in a fresh clone of 3fa75a8, from 14:34 UTC, in a folder holding copies of run 22's stages from synthesis to routing with their stamps. Those stages' inputs are unchanged, so the call started at the ECO. ``make signoff-run THREADS=8 SIGNOFF_ARGS=--record`` ran beside the views and the own checks, from the finish stage's database.

============= ======== ===============================================================================
Stage         Time (s) Result
============= ======== ===============================================================================
synth-route   copied   run 22's stages (commit a44d408); routed -30.1 ps setup at SS, hold +0.7 ps at FF
eco           3,221    123 cells SLVT, 22 + 6 drivers for slew (run 22: 16 + 4), 24 nets split; setup +5.5 ps at SS, hold +8.7 ps at FF, 0 violations; peak 40.9 GB
eco_vt        80       1 driver to SLVT for slew, then no pin over the limit; setup +5.5 ps
finish        35
views         331      views written and read back; the LEF footprint equals release 1.0's
own checks    237      every check passed, the scan shift after them (8 chains, 11,460 flops)
signoff run   1,199    ``SIGNOFF OPEN jxl_rf (not signed off): 28 passed; open: mutants``
============= ======== ===============================================================================

The ECO's report::

    Slew rounds judge against 304.0 ps, 5% below the cells' 320.0 ps
    Slew round 1: 89 pins over the limit, 22 drivers changed
    Slew round 2: 46 pins over the limit, 6 drivers changed
    Slew round 3: 22 pins over the limit, 0 drivers changed
    Slew pins within the margin after the rounds: 22
    Slew pins over the limit after the rounds: 13

The rounds changed 28 drivers where run 22's changed 20. ``u_pass0_lines.capture_q[76]`` itself kept ``SDFHx1_ASAP7_75t_SL``, and its loads passed after the second routing, so the margin acted on that net only through the drivers and wires around it; its loads' own slew was not read. The 22 pins still within the margin after round 3 have drivers that the rounds cannot change (no larger size and no SLVT twin left, or a clock driver); the step does not list them. Sign-off's slew check then passed::

    PASS  electrical   13 of 13 items passed
    pass slew/func/SS: 0 pins over; worst _198434_/A2 0.3146 ns (at most 0.32)

and the run ended ``SIGNOFF OPEN jxl_rf (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record``. The mutants stay at 25 of 30 against a bar of 26 with the same five survivors, under their pending row.

================================== =================== ===================
Figure (sign-off)                  Run 23              Run 22
================================== =================== ===================
Setup WNS at SS, functional mode   +5.5 ps             +8.7 ps
Hold WNS, worst mode and corner    +8.7 ps (FF)        +9.3 ps (FF)
Signal slew at SS, worst pin       314.6 ps            322.3 ps (fails)
Clock slew at TT, worst pin        36.6 ps             30.6 ps
Clock skew, ``clk`` at SS          78.8 ps             79.3 ps
Port skew, ``clk`` at SS           20.3 ps (of 47.2)   19.5 ps
Power (bench workload, typical)    80.1 mW             80.1 mW
Static IR drop, VDD / VSS          0.65% / 0.80%       0.65% / 0.80%
Cells, final database              123,781             123,781
SLVT share of the final cells      0.7% (888 cells)    0.7% (886 cells)
Wire length                        641,447 um          641,689 um
================================== =================== ===================

The worst setup path is 5.5 ps, from ``u_control.stage_phase[3]`` into pass 0's SAD magnitudes, and the path from ``pix_out_ready`` into the output stage is no longer among the ten worst (above 10.2 ps). ``make clock-figures``: ``clk`` insertion 260.6 to 340.9 ps at SS (skew 80.3 ps); the SRAM clock pins lead the mean of the ``clk`` registers by 16.6 to 42.4 ps at SS, the pass 2 SRAM least. The figures are in ``runs/signoff.csv``, and the integration notes carry this run's clock and supply figures. Power and every figure of a path through an SRAM rest on the SRAM's typical-only model and are estimates.

.. image:: img/23_final.png

.. image:: img/23_units.png

Unchecked
---------

- The run reused run 22's stages up to routing. They rebuild from the committed files of a44d408 and later, whose inputs to those stages are unchanged, but no single call has built this database from an empty folder.
- Which driver change took the loads of ``u_pass0_lines.capture_q[76]`` under the limit was not traced.
- The 1.15 GHz grade was not built with the current RTL, the resistance-aware setting for both grades or the slew margin.
