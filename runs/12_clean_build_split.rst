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
views         VIEWS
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

The sign-off run of this database (``--record``) had not ended when this record was first written; its verdict follows in the next revision of this record.
