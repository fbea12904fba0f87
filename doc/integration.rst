jxl_rf integration notes
========================

``jxl_rf`` is one flat hard macro of 259.038 x 164.160 um. It abuts the inverse transform on its west edge and faces color conversion across a routing channel on its east edge. The APB port, scan, test and reset pins and both clocks are on the south edge. ``make views`` writes the hand-off into ``build/jxl_rf/views/``: GDS, LEF abstract, netlist, Liberty models at SS and FF, SPEF, the SDC of each mode (``jxl_rf_func.sdc``, ``jxl_rf_shift.sdc``) and the scan chain description, each read back once by the tool that uses it. The SDC files are written by OpenSTA's ``write_sdc`` and source no file.

The 1.15 GHz grade, ``jxl_rf_fast`` (``clk`` at 870 ps), has the same RTL, outline and pins; ``make views GRADE=fast`` writes its hand-off into ``build/jxl_rf_fast/views/``, with the same file names. Both grades keep their signal wires at or below 162.467 um and block their abstract to that height, as release 1.0 did. The 1.15 GHz grade has not been built that way yet: its last build, run 19, blocks every layer up to 163.949 um, so a parent that may take that build keeps its own wires out of the block's top 2.2 um as well as the rest of the block.

Unless a run is named, the measured figures below come from the final database of run 23 (commit 3fa75a8), the 1.06 GHz grade on the current RTL, which keeps run 09's outline and pins. Figures that rest on the SRAM's typical-only model are estimates: every timing figure of a path through an SRAM, and the SRAM clock pins' arrival.

Pins
----

=============================================================== ===== ===== ============================
Pins                                                            Edge  Layer Note
=============================================================== ===== ===== ============================
``pix_in_*``, ``pix_in_ready``                                  west  M4    below Gaborish's SRAM
``pix_out_*``, ``pix_out_ready``                                east  M4    below pass 2's SRAM
``apb_*`` (with ``apb_pclk``), ``rst_n``                        south M5
``clk``                                                         south M5    near the middle of the edge
``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` south M5    see Test mode and the chains
``VDD``, ``VSS``                                                top   M9    12 pin shapes each
=============================================================== ===== ===== ============================

Signals use M2 to M7 inside the block. Pins stand 2 um or more from the corners.

Port budgets
------------

The budgets are the specification's and are counted from the mean clock arrival at the block's registers, so the parent times its side against the clock at the macro pin.

================== ========= ================== ==============================================
Ports              Edge      Budget outside     Reason
================== ========= ================== ==============================================
``pix_in_*`` in    west      380 ps input delay the inverse transform abuts
``pix_in_ready``   west      420 ps output      the inverse transform abuts
``pix_out_*`` out  east      470 ps output      color conversion sits across a channel
``pix_out_ready``  east      420 ps input       color conversion sits across a channel
``apb_*``          south     5 ns in and out    APB at 100 MHz
``scan_*``         south     5 ns in and out    scan shift at 100 MHz, test mode only
``rst_n``          south     5 ns input         test mode only; asynchronous in functional mode
================== ========= ================== ==============================================

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to see 5 fF, except ``pix_out_*``, which see 10 fF.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are on M9 at the top of the block's grid: follow-pins on M1 and M2, straps on M5, M6, M8 and M9, and M7 for via stacks. The static IR-drop limit of the specification is 3% for the block and the parent's grid together, since their drops add. The block's own drop, with ideal supplies on its 12 M9 pin shapes of each net, is 0.65% on ``VDD`` and 0.80% on ``VSS`` (sign-off of run 23, switching power of the bench's workload), so the parent may use 2.2% of the supply at the macro's pins. The block takes 80.1 mW in the bench's workload at the typical corner, 35.8 mW of it in the six SRAMs (estimate), by the same sign-off.

The 1.15 GHz grade drops 0.93% on ``VDD`` and 1.10% on ``VSS`` and takes 86.2 mW, 37.3 mW of it in the SRAMs (estimate), by the sign-off of run 19 on its final database (commit 2b35b26), so the parent may use 1.9% of the supply beside it. A place that takes either grade budgets 1.9%.

Clocks
------

``clk`` runs at 943 ps and ``apb_pclk`` at 10 ns; the two are asynchronous. The insertion delay below runs from the clock port to each register's clock pin, with the parasitics extracted from the layout and no derate (``scripts/clock_figures.tcl``, one corner a session, on the final database of run 23). The Liberty models carry the same delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and ``apb_pclk``.

============================================== ====== ====== ======== ========= ======== =========
Registers                                      Corner Pins   Min (ps) Mean (ps) Max (ps) Skew (ps)
============================================== ====== ====== ======== ========= ======== =========
``clk``, all                                   SS     11,041 260.6    287.5     340.9    80.3
``clk``, all                                   FF     11,041 149.2    170.3     218.1    68.9
``clk``, west port registers (``pix_in_*``)    SS     179    279.4    292.9     306.3    26.9
``clk``, west port registers (``pix_in_*``)    FF     179    164.4    174.1     184.4    20.0
``clk``, east port registers (``pix_out_*``)   SS     153    277.9    280.3     299.8    21.8
``clk``, east port registers (``pix_out_*``)   FF     153    166.1    168.5     181.0    14.9
``apb_pclk``, all                              SS     423    125.1    127.3     130.1    5.0
``apb_pclk``, all                              FF     423    70.0     72.3      74.3     4.3
``apb_pclk``, south port registers (``apb_*``) SS     220    125.7    127.4     130.1    4.4
``apb_pclk``, south port registers (``apb_*``) FF     220    70.4     72.3      74.3     3.9
``clk``, the six SRAM clock pins (estimate)    SS     6      245.1    257.4     271.0    25.9
``clk``, the six SRAM clock pins (estimate)    FF     6      145.2    154.5     163.0    17.8
============================================== ====== ====== ======== ========= ======== =========

The SRAMs are clocked ahead of their registers by plan, to give the macro's input hold and its read path the same time (the plan's 50 ps lead at SS, about half at FF). Their offsets from the mean of the ``clk`` registers are:

======================================== =============== ============== =============== ==============
SRAM                                     SS arrival (ps) SS offset (ps) FF arrival (ps) FF offset (ps)
======================================== =============== ============== =============== ==============
Gaborish, ``u_gaborish_lines.u_sram0``   245.1           -42.4          145.2           -25.1
pass 0, ``u_pass0_lines.u_sram0``        255.9           -31.7          152.7           -17.6
pass 0, ``u_pass0_lines.g_pair.u_sram1`` 258.8           -28.7          157.4           -12.9
pass 1, ``u_pass1_lines.u_sram0``        258.4           -29.1          155.6           -14.7
pass 1, ``u_pass1_lines.g_pair.u_sram1`` 255.4           -32.1          153.2           -17.1
pass 2, ``u_pass2_lines.u_sram0``        271.0           -16.6          163.0           -7.4
======================================== =============== ============== =============== ==============

Every SRAM leads the mean of the ``clk`` registers. The pass 2 SRAM ``u_pass2_lines.u_sram0`` has the smallest lead, 16.6 ps at SS, and its read path still has 624.9 ps of slack at SS (estimate). The parent sees only the port registers' arrival above.

For the 1.15 GHz grade, the same script on the final database of run 19 (commit 2b35b26) gives:

============================================== ====== ====== ======== ========= ======== =========
Registers, 1.15 GHz grade                      Corner Pins   Min (ps) Mean (ps) Max (ps) Skew (ps)
============================================== ====== ====== ======== ========= ======== =========
``clk``, all                                   SS     11,039 253.1    287.0     328.1    75.0
``clk``, all                                   FF     11,039 147.5    168.5     194.7    47.2
``clk``, west port registers (``pix_in_*``)    SS     179    294.5    310.6     322.2    27.8
``clk``, west port registers (``pix_in_*``)    FF     179    174.0    182.6     192.1    18.1
``clk``, east port registers (``pix_out_*``)   SS     153    285.1    304.6     315.6    30.5
``clk``, east port registers (``pix_out_*``)   FF     153    169.6    180.8     187.1    17.5
``apb_pclk``, all                              SS     415    122.7    128.1     132.5    9.8
``apb_pclk``, all                              FF     415    67.5     72.4      76.7     9.2
``clk``, the six SRAM clock pins (estimate)    SS     6      236.7    242.0     253.1    16.4
``clk``, the six SRAM clock pins (estimate)    FF     6      137.6    143.7     150.8    13.2
============================================== ====== ====== ======== ========= ======== =========

Its SRAMs lead the mean of the ``clk`` registers by 34.0 to 50.3 ps at SS and 17.7 to 30.9 ps at FF. The mean arrival at its port registers is 17.7 ps (west) and 24.3 ps (east) later at SS than that of the 1.06 GHz grade's run 23, and 8.5 and 12.3 ps later at FF; a parent that takes either grade budgets for both.

Resets
------

Both resets assert asynchronously and release through two-flop synchronizers of their own clock, so ``rst_n`` and ``apb_presetn`` can assert and release at any time, alone or together; no sequencing between them is needed.

- ``rst_n`` alone clears the pipeline, the FIFO, the strip counters and the protocol error bit, and makes the shadow configuration not valid. ``pix_in_ready`` and ``pix_out_valid`` fall in the cycle in which ``rst_n`` falls. After the release the block accepts no pixel until a configuration has been applied. The APB registers keep their values.
- ``apb_presetn`` alone returns the APB registers to their reset values and withdraws a pending apply; the core keeps its shadow and its protocol error bit and goes on filtering. ``apb_pready`` falls in the cycle in which ``apb_presetn`` falls and rises at the fifth ``pclk`` edge after ``apb_presetn`` rises, so the first transfer completes at the sixth edge or later.
- Both together leave the block as after power-up: software writes the configuration and applies it.

``pix_in_ready``, ``pix_out_valid`` and ``apb_pready`` are gated by the asynchronously asserted internal reset. A neighbor that keeps running while the block's reset alone is asserted sees them fall at any point of its clock cycle, so it must be reset with the block, or the reset must be asserted synchronously to the neighbor's clock.

:doc:`interface` (Resets) gives the full rules.

Programming and apply
---------------------

1. Write the configuration registers (see :doc:`interface`, Registers).
2. Write 1 to ``CONTROL.apply``.
3. Wait until ``STATUS.apply_pending`` reads 0 before the strip that needs the new configuration starts. If ``rst_n`` may have asserted since the apply, also check that ``shadow_valid`` reads 1, and apply again if it reads 0. A core reset during the handshake can clear the shadow after the acknowledge has reached the APB side.
4. Stream strips back to back. A strip uses the configuration that was in force when its first pixel was accepted.
5. After a strip's last output pixel, read ``STATUS``. If ``protocol_error`` is 1, a strip since the last clear or ``rst_n`` ended off column W-1 or was shorter than 8 rows. Handle it and write 1 to ``STATUS`` bit 3 (0x8) to clear the bit.

A frame of 3840 x 2160 with 7-column aprons is 16 strips of 254 columns. At one pixel every four cycles it takes 33.1 ms, against 33.3 ms for 30 frames/s. The margin is 0.7%, so the strips must follow each other with no gap and no apply between them.

Latency
-------

With the input at one pixel per slot and the output unstalled, a pixel leaves the block within the bound of the specification, 28 W + 120 cycles for a strip of width W. The old strip's last rows are produced in the slots of the next strip's first rows, so a gap in the next strip's input after its first pixel also holds the old strip's last rows. Upstream must therefore not make a strip's input wait for the previous strip's output. Measured in RTL simulation (:doc:`latency`, written by ``scripts/latency_note.py``):

======= ======================== ================ ==============
Width W Largest latency (cycles) Bound 28 W + 120 Slack (cycles)
======= ======================== ================ ==============
16      554                      568              14
17      582                      596              14
32      1002                     1016             14
64      1898                     1912             14
128     3690                     3704             14
254     7218                     7232             14
256     7274                     7288             14
======= ======================== ================ ==============

The largest latency is 28 W + 106 cycles at every width measured, 14 cycles inside the bound.

Test mode and the chains
------------------------

``test_mode`` must be held at 0 in functional mode, and ``scan_en`` must be held at 0 whenever ``test_mode`` is 0, because every scan flop's SE pin takes ``scan_en`` directly. In test mode the clock gates are open, the reset synchronizers pass ``rst_n`` and ``apb_presetn`` straight through, and ``scan_out`` carries the chain outputs; ``scan_en`` selects shift. There are eight chains: chains 0 to 6 shift on ``clk`` and chain 7 on ``apb_pclk``, 11,458 flops in all (11,450 in the 1.15 GHz grade's run 19, on the RTL before the APB fixes). The hand-off's scan chain file lists each chain's clock, length and ports and its flops in order, with the inversions from ``scan_in`` to each flop and from each flop to ``scan_out``: the ASAP7 scan flop has only an inverted output, so the chains invert at every flop. In shift mode both resets are timed as inputs of the south edge against the clock whose registers they reach, with the 5 ns budget and a hold check.
