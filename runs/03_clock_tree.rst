Clock tree
==========

``flow/cts.tcl`` on run 02's placed database, from commit 7da8774 (6 threads, 17 minutes). The tree uses BUFx12f in LVT with the clock wires estimated on M5. The six SRAM clock pins were taken off the tree before it was built and each SRAM got its own clock buffer, hung on the register tree at the level whose lead over the SRAM's own registers came nearest to 50 ps at the slow corner.

Result after the SDC was read again with the tree built, and setup and hold repair at both corners::

    slow: setup WNS -0.2 ps, TNS -0.2 ps, hold WNS 25.6 ps, TNS 0.0 ps
    fast: setup WNS 233.8 ps, TNS 0.0 ps, hold WNS 16.2 ps, TNS 0.0 ps
    Total number of Buffers Inserted: 715.
    Total number of Sinks: 11463.

SRAM clock lead over the registers that write the SRAM or capture its data, at the slow corner:

=============================== =========
SRAM                            Lead (ps)
=============================== =========
Gaborish                        37.1
Pass 0, west                    54.2
Pass 0, east                    51.1
Pass 1, west                    -16.8
Pass 1, east                    52.1
Pass 2                          20.0
=============================== =========

Four of the six SRAMs are within 15 ps of the planned lead. Pass 1's west SRAM ends up 16.8 ps after its registers, although the level search measured it 45.6 ps ahead when it chose the tap::

    u_pass1_lines.u_sram0.u_ram from clknet_3_2__leaf_run_clk\[2\], level 1: 45.6 ps ahead at slow, 15.9 ps at fast
    u_pass1_lines.u_sram0.u_ram from clknet_3_2__leaf_run_clk\[2\] at slow: arrival 314.8 ps, -16.8 ps ahead of its 118 registers

The registers' arrivals moved after the choice, in the repair and legalization that follow it, so the lead should be measured and chosen again after repair. Hold repair covers that SRAM's input hold with delay cells, and its read path loses about 67 ps against the plan. This is open.
