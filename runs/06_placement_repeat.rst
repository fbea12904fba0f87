Placement repeated on a new machine
===================================

Commit f3dd84e, ``make place THREADS=8`` from an empty build folder on a newly laid machine (synthesis, floorplan, power grid and placement). The run shows that the flow rebuilds from committed files and repeats at a fixed thread count: every figure below equals the placement of commit 6ddfbc2 in the continuous-integration run, which used the same RTL and the same eight threads.

Floorplan report::

    Floorplan: die 259.038 x 164.160 um, core 254.718 x 159.840 um, 4883 taps
    Utilization: 55.95% (cells 14212.1, taps 142.4, SRAMs 8426.9 over 40714.1 um2)

Timing report at SS, ideal clocks, scan flops, clock gates, 5% derates, the SRAM's 10% derate and 28 ps of setup uncertainty::

    Worst slack at SS: -2.1 ps
    Total negative slack at SS: -3.9 ps
    u_pass1.skip_slot/D (SDFHx1_ASAP7_75t_L)  886.06  888.16   -2.10 (VIOLATED)
    u_pass0.skip_slot/D (SDFHx1_ASAP7_75t_L)  886.26  887.65   -1.38 (VIOLATED)
    u_input.bank_used[1]/D (SDFHx1_ASAP7_75t_L)  877.72  878.16   -0.43 (VIOLATED)

Area report (placement stage)::

    Timing Repair Buffer                   6077     521.53
    Sequential cell                       11454    4175.19
    Multi-Input combinational cell        80939    9137.24
    Total                                115637   22944.16

The placement stage took 18 minutes. The bar at this stage is -47 ps, 5% of the period.

.. image:: img/06_place.png

Not run in this record: the clock tree, routing, GDS and the full sign-off. The run stopped at placement, so nothing here is measured after the clock tree.

Open, found on reading the sign-off tool's notes on closing: the scan enable is held constant by the functional SDC that the flow reads, so repair never buffers it (the pending row scan_en_slew). The cure is a flow SDC that leaves scan_en and test_mode free, so that placement buffers scan_en and the shift paths get hold repair, while sign-off's two modes still hold them by case analysis. It is not yet written.
