jxl_rf integration notes
========================

``jxl_rf`` is one flat hard macro. It abuts the inverse transform on its west edge and faces color conversion across a routing channel on its east edge. The APB port, scan, test and reset pins and both clocks are on the south edge.

Port budgets
------------

The budgets are the specification's and are counted from the mean clock arrival at the block's registers, so the parent times its side against the clock at the macro pin.

================== ========= ================== ==============================================
Ports              Edge      Budget outside     Reason
================== ========= ================== ==============================================
``pix_in_*`` in    west      380 ps input delay the inverse transform abuts
``pix_in_ready``   west      420 ps output delay the inverse transform abuts
``pix_out_*`` out  east      470 ps output delay color conversion sits across a channel
``pix_out_ready``  east      420 ps input delay color conversion sits across a channel
``apb_*``          south     5 ns in and out    APB at 100 MHz
``scan_*``         south     5 ns in and out    scan shift at 100 MHz, test mode only
================== ========= ================== ==============================================

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to see 5 fF, except ``pix_out_*``, which see 10 fF.

Clocks and resets
-----------------

``clk`` runs at 943 ps and ``apb_pclk`` at 10 ns. The two are asynchronous. The block synchronizes its own resets, so ``rst_n`` and ``apb_presetn`` can assert and release at any time. No sequencing between them is needed. After ``rst_n`` the block accepts no pixel until a configuration has been applied.

Programming
-----------

1. Write the configuration registers (see :doc:`interface`, Registers).
2. Write 1 to ``CONTROL.apply``.
3. Wait until ``STATUS.apply_pending`` reads 0 before the strip that needs the new configuration starts.
4. Stream strips back to back. A strip uses the configuration that was in force when its first pixel was accepted.

A frame of 3840 x 2160 with 7-column aprons is 16 strips of 254 columns. At one pixel every four cycles it takes 33.1 ms, against 33.3 ms for 30 frames/s. The margin is 0.7%, so the strips must follow each other with no gap and no apply between them.

Test
----

``test_mode`` must be held at 0 in functional mode. In test mode the clock gates are open and the reset synchronizers are bypassed. The eight scan chains, their clocks, lengths and the flops in order are listed in the hand-off's scan chain file. The ASAP7 scan flop has an inverted output, so the chains invert at every flop.

Power
-----

The supply pins are on M9. The static IR-drop limit is 3% for the block, which the parent must share with its own grid, since their drops add.
