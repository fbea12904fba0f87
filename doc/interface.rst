jxl_rf interface
================

The block has a pixel input stream on its west edge, a pixel output stream on its east edge, and an APB register port, scan and reset pins on its south edge. The pixel streams and the filter run on ``clk``. The APB port runs on ``apb_pclk``, which is asynchronous to ``clk``. The arithmetic and the strip rules that the output follows are given in :doc:`plan`.

Ports
-----

=================== ===== ===== ========== ============================================================
Port                Dir   Width Clock      Description
=================== ===== ===== ========== ============================================================
``clk``             in    1                core clock, 943 ps
``rst_n``           in    1     async      core reset, active low
``pix_in_valid``    in    1     ``clk``    input pixel valid
``pix_in_ready``    out   1     ``clk``    input pixel ready, a flop output, gated by the core reset
``pix_in_data``     in    36    ``clk``    XYB pixel, X in bits 11:0, Y in 23:12, B in 35:24
``pix_in_sigma``    in    8     ``clk``    inverse sigma of the block, sampled as in :doc:`plan`
``pix_in_last``     in    1     ``clk``    last pixel of the strip
``pix_out_valid``   out   1     ``clk``    output pixel valid, a flop output, gated by the core reset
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
``apb_pready``      out   1     ``pclk``   ready, a flop output, gated by the APB reset
``apb_pslverr``     out   1     ``pclk``   error response
``test_mode``       in    1     static     0 in functional mode
``scan_en``         in    1     static     scan shift enable, held at 0 whenever ``test_mode`` is 0
``scan_in``         in    8     by chain   scan chain inputs
``scan_out``        out   8     by chain   scan chain outputs, 0 while ``test_mode`` is 0
=================== ===== ===== ========== ============================================================

A transfer takes place on a rising ``clk`` edge with valid and ready both high. Valid must not fall, and the data must not change, while valid is high and ready is low. ``pix_in_sigma`` and ``pix_in_last`` are part of the data.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide, and bits not listed read as zero and ignore writes.

======= ================ ====== ==================================================================
Address Name             Access Fields (reset value)
======= ================ ====== ==================================================================
0x000   ``CONTROL``      W      0: ``apply`` (write 1 to apply, reads 0)
0x004   ``STATUS``       R/W1C  0: ``busy``, 1: ``apply_pending``, 2: ``shadow_valid``, 3: ``protocol_error`` (write 1 to clear)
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

The reset values are not JPEG XL's defaults. For JPEG XL's Gaborish weights w1 (edge) and w2 (corner), the ``GAB_*`` registers hold 1024 w1 / (1 + 4 w1 + 4 w2) and 1024 w2 / (1 + 4 w1 + 4 w2), which is 69 and 37 for its defaults. ``EPF_BORDER`` is JPEG XL's border SAD multiplier in Q2.6, 43 for its default of 2/3.

Every access completes with no wait state, except after ``apb_presetn``, when ``apb_pready`` stays low until the port is ready again (Resets). ``apb_pslverr`` is raised, and a write has no effect, for:

- an address that is not in the table,
- a write to a configuration register (0x008 to 0x038) or to ``CONTROL`` while ``apply_pending`` is set,
- a write to ``STRIP`` whose width is below 16 or above 256.

Reads of the configuration registers return what software wrote. The filter uses a shadow copy in the core domain, loaded by an apply.

Status bits
~~~~~~~~~~~

================== ============================================================================================================================================
Bit                Set while
================== ============================================================================================================================================
``busy``           the core holds a pixel that has been accepted and not yet transferred on ``pix_out`` (the output FIFO included)
``apply_pending``  an apply has been written and the core has not yet taken it, from the cycle after the write until the request and acknowledge are both back to 0
``shadow_valid``   the core's shadow configuration has been loaded since the last ``rst_n``
``protocol_error`` a strip ended with ``pix_in_last`` off column W-1, or was shorter than 8 rows, since the last clear or ``rst_n``, with the window of Order of requests for an error close to a clear
================== ============================================================================================================================================

``busy``, ``shadow_valid`` and ``protocol_error`` cross from ``clk`` through two-flop synchronizers, and the read data is registered at the end of the setup phase. A read therefore returns a change of the core when its access phase starts more than three ``pclk`` cycles after the change.

Only a write of 1 to ``STATUS`` bit 3 and ``rst_n`` clear ``protocol_error``. An apply does not clear it. The other bits of a ``STATUS`` write are ignored. The clear crosses to the core with a request and acknowledge handshake. ``STATUS`` reads the bit as 0 from the first access after the write until the handshake has ended. Which strip errors a clear removes is given in Order of requests.

Apply
-----

Writing 1 to ``CONTROL.apply`` copies every configuration register into a transfer copy and raises a request to the core, both at the ``pclk`` edge that follows the one completing the write. The core sees the request at the second or third ``clk`` edge after that edge. It takes the request only between strips and with its pipeline empty:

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
two applies before the next strip                the second is rejected with ``apb_pslverr`` while ``apply_pending`` is set. Made after ``apply_pending`` has cleared, it is taken before the strip starts, and the strip uses it
configuration write while an apply is pending    rejected with ``apb_pslverr``, the register keeps its value
``STATUS`` write while an apply is pending       accepted, the apply is not affected
strip error and a clear                          an error that the core records before the clear's write completes is cleared. One recorded more than ten ``pclk`` cycles after the last clear's write completed is kept, and in between the outcome is free
clear while another clear crosses                the second clear merges with the first or runs after it, and the row above holds with the second as the last clear
``pix_in_last`` off column W-1                   the strip ends there, padding completes the row, ``protocol_error`` is set
``pix_in_last`` before row 7                     the strip ends, ``protocol_error`` is set, pixel values of that strip are not specified
sigma on a partial block                         sampled on the block's first pixel in the strip (column 0 for the partial block left of the phase), as for a whole block
gap on ``pix_in_valid`` within a strip           the pipeline stalls, so the previous strip's last rows wait too, and no flush position enters the strip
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

- The APB registers take their reset values, and a pending request is withdrawn. The transfer copy keeps its value, so the core either completes that apply, if it has already taken it, or does not take it at all. It never takes a mix of old and new values.
- A request that the core has seen and not yet taken is withdrawn too. ``pix_in_ready`` rises again if the request held it low, the shadow keeps its value and no acknowledge is raised. Software applies again after the reset.
- ``apb_pready`` falls in the cycle in which ``apb_presetn`` falls. It rises again at the fifth ``pclk`` edge after ``apb_presetn`` rises, two edges after the internal reset is released, so the first transfer completes at the sixth edge or later. By then the synchronizers from the core, which are reset with the APB side, carry the core's values, so every read returns what the core holds.
- The core keeps its shadow and ``protocol_error`` and goes on filtering. A clear of ``protocol_error`` that is still crossing is withdrawn, so the bit is either cleared or keeps its value.

Test mode
---------

With ``test_mode`` high the clock gates are open, the reset synchronizers pass ``rst_n`` and ``apb_presetn`` straight through, and ``scan_out`` carries the chain outputs. ``scan_en`` selects shift. The scan chains are described in the hand-off's scan chain file.
