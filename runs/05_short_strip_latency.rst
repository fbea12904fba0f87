Latency after short strips
==========================

The bench run ``last`` was extended to send two strips shorter than 8 rows and then a strip without an apply, so that the next strip has to wait for the sigma bank that pass 2 still reads (design review S6). Every output pixel matched the model, but the run's latency figure fell to -114 cycles::

    FIGURE latency_slack_cycles -114
    BENCH PASS

A scratch copy of the bench that printed each late pixel showed a single one, the first pixel of the strip after the short strips::

    DEBUG strip 4 pixel 566 slack -114 in 3208 out 3890 width 16

``rf_input`` held ``pix_in_ready`` low for a blocked bank only once the block was between strips. Ready for the next cycle is decided while the short strip's last pixel still waits in the input register, so the next strip's first pixel was accepted and then waited behind the flush rows for 682 cycles. The fix tests the bank as soon as the strip's last pixel has been taken (``!open_after`` in place of the idle mode), so the pixel is not accepted until the bank is free.

======================= ====== =====
Run                     Before After
======================= ====== =====
``last`` latency slack  -114   14
other paced runs        14, 17 14, 17
``workload`` Mpixel/s   265.15 265.15
======================= ====== =====

The twelve bench runs pass after the fix. The placement and clock-tree runs 02 to 04 were made on the RTL before it.
