Placement on the planned floorplan
==================================

The first full-size run through placement, from commit 957067b (``make place``, 6 threads). The netlist is the N = 3 synthesis with scan flops in place of plain ones, stitched into eight chains after global placement.

Floorplan
---------

The floorplan script sizes the core from the scan netlist for 56% utilization at 1.6:1::

    Pass 2: core 40807.9 um2 at 56%, rounded to 255.312 x 159.840 um (aspect 1.597)
    Utilization: 55.95% (cells 14262.9, taps 142.4, SRAMs 8426.9 over 40809.1 um2)
    Floorplan: die 259.632 x 164.160 um, core 255.312 x 159.840 um, 4883 taps

The core is 45% larger than the plan's 212 x 133 um, because the standard cells came out at twice the estimate (trial synthesis record).

Timing
------

At SS with scan flops, clock gates, 5% derates, the SRAM's 10% derate and 28 ps of uncertainty, with ideal clocks::

    Worst slack at SS: -0.0 ps
    Total negative slack at SS: -0.0 ps
    u_pass1.skip_slot/D (SDFHx1_ASAP7_75t_L)  886.22  886.24   -0.02 (VIOLATED)
    u_pass0.skip_slot/D (SDFHx1_ASAP7_75t_L)  886.20  886.19    0.01 (MET)
    u_input.bank_used[0]/D (SDFHx1_ASAP7_75t_L)  878.57  876.09    2.48 (MET)

The worst path runs from the shadow skip threshold through the sigma store's read multiplexer (99 entries) into each pass's skip flag, 28 cells deep. It is the next RTL candidate if the clock tree costs slack there. The bar for this stage is -47 ps, 5% of the period.

======================== =========================
Figure                   Value
======================== =========================
Placed cells             116,570 (4,883 taps)
Flops                    11,455 (11,451 scan)
Timing repair buffers    6,058
SLVT share               0.0% (50 cells)
Window and sigma fanout  at most 7 loads per register on the synthesized netlist (4,314 registers)
Routability              0.9% of placement tiles overflowed in the last routability pass
======================== =========================

The picture shows the six SRAMs on the north edge in data-flow order, the two pair channels with their capture and write-word registers only, and the stages from west to east below them.

.. image:: img/02_place.png

Not checked in this run: hold (no clock tree yet), global routing overflow, and anything after placement.

Own checks
----------

``scripts/check_fanout.tcl`` and ``scripts/check_vt.tcl`` passed on this run's floorplan and placed databases. Each was seen to fail on a scratch copy made bad on purpose: 30 extra loads on one window register (33 loads, FAIL) and 40% of the cells swapped to SLVT (FAIL).
