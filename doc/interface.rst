jxl_rf interface
================

The block has a pixel input stream on its west edge, a pixel output stream on its east edge, and an APB register port, scan and reset pins on its south edge. The pixel streams and the filter run on ``clk``. The APB port runs on ``apb_pclk``, which is asynchronous to ``clk``. The arithmetic and the strip rules that the output follows are given in :doc:`plan`.

Ports
-----

=================== ===== ===== ========== ===================================================
Port                Dir   Width Clock      Description
=================== ===== ===== ========== ===================================================
``clk``             in    1                core clock, 943 ps
``rst_n``           in    1     async      core reset, active low
``pix_in_valid``    in    1     ``clk``    input pixel valid
``pix_in_ready``    out   1     ``clk``    input pixel ready, a flop output
``pix_in_data``     in    36    ``clk``    XYB pixel, X in bits 11:0, Y in 23:12, B in 35:24
``pix_in_sigma``    in    8     ``clk``    inverse sigma of the block, sampled as in :doc:`plan`
``pix_in_last``     in    1     ``clk``    last pixel of the strip
``pix_out_valid``   out   1     ``clk``    output pixel valid, a flop output
``pix_out_ready``   in    1     ``clk``    output pixel ready
``pix_out_data``    out   36    ``clk``    filtered pixel, same format as the input
``pix_out_last``    out   1     ``clk``    output pixel of the input pixel that carried ``pix_in_last``
``apb_pclk``        in    1                APB clock, 10 ns
``apb_presetn``     in    1     async      APB reset, active low
``apb_psel``        in    1     ``pclk``   APB select
``apb_penable``     in    1     ``pclk``   APB enable
``apb_pwrite``      in    1     ``pclk``   APB write
``apb_paddr``       in    12    ``pclk``   byte address, bits 1:0 ignored
``apb_pwdata``      in    32    ``pclk``   write data
``apb_prdata``      out   32    ``pclk``   read data
``apb_pready``      out   1     ``pclk``   ready
``apb_pslverr``     out   1     ``pclk``   error response
``test_mode``       in    1     static     0 in functional mode
``scan_en``         in    1     static     scan shift enable, used only in test mode
``scan_in``         in    8     by chain   scan chain inputs
``scan_out``        out   8     by chain   scan chain outputs, 0 while ``test_mode`` is 0
=================== ===== ===== ========== ===================================================

A transfer takes place on a rising ``clk`` edge with valid and ready both high. Valid must not fall, and the data must not change, while valid is high and ready is low. ``pix_in_sigma`` and ``pix_in_last`` are part of the data.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide, and bits not listed read as zero and ignore writes.

======= ================ ====== ==================================================================
Address Name             Access Fields (reset value)
======= ================ ====== ==================================================================
0x000   ``CONTROL``      W      0: ``apply`` (write 1 to apply, reads 0)
0x004   ``STATUS``       R      0: ``busy``, 1: ``apply_pending``, 2: ``shadow_valid``, 3: ``protocol_error``
0x008   ``STRIP``        RW     8:0 ``width`` (256), 18:16 ``block_phase`` (0)
0x00C   ``ENABLE``       RW     0: Gaborish, 1: pass 0, 2: pass 1, 3: pass 2 (all 1)
0x010   ``GAB_X``        RW     9:0 edge weight (118), 25:16 corner weight (63), units of 1/1024
0x014   ``GAB_Y``        RW     as ``GAB_X``
0x018   ``GAB_B``        RW     as ``GAB_X``
0x020   ``EPF0_SCALE``   RW     7:0 X scale (32), 15:8 Y scale (4), 23:16 B scale (2)
0x024   ``EPF1_SCALE``   RW     as ``EPF0_SCALE``
0x028   ``EPF2_SCALE``   RW     as ``EPF0_SCALE``
0x030   ``EPF_MULT``     RW     7:0 pass 0 (16), 15:8 pass 1 (24), 23:16 pass 2 (32)
0x034   ``EPF_BORDER``   RW     7:0 border factor, Q2.6 (96)
0x038   ``EPF_SKIP``     RW     7:0 skip threshold on inverse sigma (255)
======= ================ ====== ==================================================================

Every access completes with no wait state, except while the APB side's internal reset is still held, when ``apb_pready`` stays low. ``apb_pslverr`` is raised, and a write has no effect, for:

- an address that is not in the table,
- a write to ``STATUS``,
- a write to a configuration register (0x008 to 0x038) or to ``CONTROL`` while ``apply_pending`` is set,
- a write to ``STRIP`` whose width is below 16 or above 256.

Reads of the configuration registers return what software wrote. The filter uses a shadow copy in the core domain, loaded by an apply.

Status bits
~~~~~~~~~~~

================== ============================================================================================================================================
Bit                Set while
================== ============================================================================================================================================
``busy``           the core holds a pixel that has been accepted and not yet output
``apply_pending``  an apply has been written and the core has not yet taken it (the request and acknowledge are not both back to 0)
``shadow_valid``   the core's shadow configuration has been loaded since the last ``rst_n``
``protocol_error`` a strip ended with ``pix_in_last`` off column W-1, or was shorter than 8 rows, since the last apply that the core took or the last ``rst_n``
================== ============================================================================================================================================

``busy``, ``shadow_valid`` and ``protocol_error`` cross from ``clk`` through two-flop synchronizers, so they follow the core a few ``pclk`` cycles late.

Apply
-----

Writing 1 to ``CONTROL.apply`` copies every configuration register into a transfer copy and raises a request to the core. The core takes the request only between strips and with its pipeline empty:

- A request that the core sees between strips (after a strip's last pixel was accepted and before the next strip's first pixel) makes ``pix_in_ready`` fall. The core lets the old strip drain with flush rows, loads the shadow, acknowledges, and raises ``pix_in_ready`` again. The old strip finishes with its own configuration.
- A request that the core sees during a strip stays pending until that strip's last pixel. ``pix_in_ready`` then falls and the same drain and load follow.
- ``pix_in_ready`` is a flop, so a pixel can be accepted in the cycle in which the core first sees a request. If that pixel starts a strip, the strip runs with the old configuration and the request waits for its end.

So an apply always belongs to the first strip that starts after the core has seen it, and a strip is always filtered with one configuration. Software that needs a strip to use a new configuration applies it and waits until ``apply_pending`` clears before it sends the strip's first pixel.

Order of requests
~~~~~~~~~~~~~~~~~

================================================ ==================================================================
Requests that meet                               Outcome
================================================ ==================================================================
apply and a strip's first pixel in one cycle     the strip runs with the old configuration, the apply waits for its end
two applies before the next strip                the second is rejected with ``apb_pslverr`` while the first is pending; made after the first is taken, it is taken before the strip starts, and the strip uses it
configuration write while an apply is pending    rejected with ``apb_pslverr``, the register keeps its value
``pix_in_last`` off column W-1                   the strip ends there, padding completes the row, ``protocol_error`` is set
``pix_in_last`` before row 7                     the strip ends, ``protocol_error`` is set, pixel values of that strip are not specified
sigma on a partial block                         sampled on the block's first pixel in the strip (column 0 for the partial block left of the phase), as for a whole block
gap on ``pix_in_valid`` within a strip           the pipeline stalls, no flush position enters the strip
gap between strips                               flush rows run while the old strip drains, and the next strip starts at column 0 of a row
``pix_out_ready`` low                            slots stop when the FIFO cannot take the slot's pixel, nothing is lost
APB read and write of one register               APB transfers are serial, each sees the result of the one before
================================================ ==================================================================

Resets
------

Both resets assert asynchronously and release through two-flop reset synchronizers in their own clock domain.

``rst_n`` alone:

- The pipeline, the FIFO, the strip counters and the protocol error bit are cleared, and the shadow configuration becomes not valid. Pixels inside the block are lost, and the strip that was running is cut.
- ``pix_in_ready`` and ``pix_out_valid`` fall in the cycle in which ``rst_n`` falls, and stay low until the internal reset has been released. ``pix_in_ready`` then stays low until the shadow is valid.
- A request that is still raised is taken after the reset. Otherwise software applies again.
- The APB side keeps its registers. ``apply_pending`` follows the handshake.

``apb_presetn`` alone:

- The APB registers take their reset values, and a pending request is withdrawn. The transfer copy keeps its value, so the core either completes that apply, if it has already taken it, or never sees it. It never takes a mix of old and new values.
- ``apb_pready`` falls in the cycle in which ``apb_presetn`` falls, and the APB port completes no transfer until the internal reset has been released.
- The core keeps its shadow and goes on filtering.

Test mode
---------

With ``test_mode`` high the clock gates are open, the reset synchronizers pass ``rst_n`` and ``apb_presetn`` straight through, and ``scan_out`` carries the chain outputs. ``scan_en`` selects shift. The scan chains are described in the hand-off's scan chain file.
