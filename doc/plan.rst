jxl_rf block plan
=================

``jxl_rf`` is the restoration filter of one JPEG XL decode pipe. It takes XYB pixels from the inverse transform on its west edge, runs Gaborish smoothing and three edge-preserving filter (EPF) passes, and hands the result to color conversion on its east edge. It is one flat ASAP7 macro with six line-buffer SRAMs, clocked at 1.06 GHz (943 ps).

The four stages run as one lockstep pixel pipeline. One pixel position enters and one leaves in every pixel slot of ``CYCLES_PER_PIXEL = 12 / NEIGHBORS_PER_CYCLE`` core cycles. ``NEIGHBORS_PER_CYCLE`` (N) is the size parameter of the top. We plan N = 3, which gives four cycles per pixel and 265 Mpixel/s. The value is settled at trial synthesis among 3, 4 and 6 (see the trial synthesis run record).

The ports and registers are specified in :doc:`interface`. This document gives the arithmetic, the strip rules, the pipeline and the physical plan.

Pixel format
------------

A pixel is three 12-bit two's complement channels in one 36-bit word: X in bits 11:0, Y in bits 23:12 and B in bits 35:24. Every value in this document is an integer. Weights are Q1.7 (128 is 1.0).

Two functions are used below. For an integer ``v`` and a shift ``s >= 1``, ``rnd(v, s)`` rounds ``v / 2^s`` half away from zero::

    rnd(v, s) = sign(v) * ((|v| + 2^(s-1)) >> s)

``sat12(v)`` clamps ``v`` to -2048 .. 2047. Every narrowing in the datapath rounds with ``rnd`` and then saturates.

Strips, blocks and mirroring
----------------------------

A strip is W columns by H rows in raster order. W comes from the strip width register (16 to 256). H is not programmed. The pixel that carries ``pix_in_last`` ends the strip. It belongs on column W-1 and H should be at least 8. A strip carries its own apron, so the block treats every strip as a whole image.

Each stage mirrors its own input at the four strip edges with half-sample symmetry. A coordinate ``i`` outside 0 .. n-1 is replaced by ``-1 - i`` below 0 and by ``2n - 1 - i`` above n-1, for columns (n = W) and rows (n = H) independently. Stage radii are at most 3 and W is at least 16, so one reflection always lands inside the strip. With H of at least 4 the same holds for rows.

The 8x8 block grid starts at row 0 and at the column given by the block phase P (0 to 7). For a pixel at column x and row y:

- block column index ``bx = (x + (8 - P) % 8) >> 3`` (0 to 32),
- column within the block ``bc = (x + (8 - P) % 8) & 7``,
- row within the block ``by = y & 7``.

Columns left of P form a partial block with ``bx = 0``. ``pix_in_sigma`` is sampled on the pixel at ``by = 0`` that is the first of its block in the strip (``x = 0`` or ``bc = 0``). Every other pixel's sideband is ignored. A pixel belongs to the block (bx, y >> 3) and uses that block's inverse sigma ``s``.

A pixel lies on a block edge when ``bc`` is 0 or 7, or ``by`` is 0 or 7. The grid decides this, not the strip, so column 0 of a strip with P > 0 is not an edge pixel unless its row is.

Gaborish
--------

For each channel, with ``p(dy, dx)`` the mirrored input around the center, edge weight ``we`` and corner weight ``wc`` (10-bit unsigned, units of 1/1024)::

    E   = p(-1, 0) + p(1, 0) + p(0, -1) + p(0, 1)
    C   = p(-1, -1) + p(-1, 1) + p(1, -1) + p(1, 1)
    w0  = 1024 - 4 * we - 4 * wc            (signed, may be negative)
    out = sat12(rnd(w0 * p(0, 0) + we * E + wc * C, 10))

The implied center weight makes the kernel sum to one.

Edge-preserving passes
----------------------

Pass k (0, 1, 2) weighs a set of neighbors ``n`` of the center:

==== ================================================== ==========================================
Pass Neighbors (dx, dy)                                 Patch ``Q``
==== ================================================== ==========================================
0    the 12 offsets with 1 <= abs(dx) + abs(dy) <= 2    plus: (0,0), (0,-1), (-1,0), (1,0), (0,1)
1    (0,-1), (-1,0), (1,0), (0,1)                       plus
2    (0,-1), (-1,0), (1,0), (0,1)                       center only: (0,0)
==== ================================================== ==========================================

Pass 0 therefore reads pixels up to 3 away from the center (radius 3), pass 1 up to 2 and pass 2 up to 1. Each pixel is read through the stage's own mirroring, coordinate by coordinate.

Distance and weight
~~~~~~~~~~~~~~~~~~~

For each neighbor, with per-pass channel scales ``g_c`` (8-bit unsigned)::

    SAD_c(n) = sum over e in Q of |p_c(n + e) - p_c(e)|
    raw(n)   = g_X * SAD_X(n) + g_Y * SAD_Y(n) + g_B * SAD_B(n)
    D(n)     = min(65535, (raw(n) + 8) >> 4)

The distance multiplier ``K`` is formed once per center from the pass multiplier ``mult_k`` (8 bits), the center block's inverse sigma ``s`` (8 bits) and the border factor ``b`` (8 bits, Q2.6)::

    K = mult_k * s                                  (center not on a block edge)
    K = min(65535, (mult_k * s * b + 32) >> 6)      (center on a block edge)

The weight of a neighbor is ``max(0, 1 - D * K)`` in Q1.7::

    t(n) = (D(n) * K + 32768) >> 16
    w(n) = 128 - t(n)   if t(n) < 128,   else 0

The center has weight 128.

Weighted sum and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per channel::

    A_c  = 128 * p_c(0, 0) + sum over n of w(n) * p_c(n)
    Wsum = 128 + sum over n of w(n)                 (128 .. 1664)

``A_c / Wsum`` is formed with a reciprocal. ``L`` is the position of the leading one of ``Wsum`` (7 to 10) and ``m = Wsum << (10 - L)`` lies in 1024 .. 2047. The seed is read from the table below at ``i = (m >> 5) & 31``, and one Newton step refines it::

    y0  = SEED[i]
    e   = 2^23 - m * y0
    y1  = (y0 * e + 2^17) >> 18                     (about 2^26 / m, below 2^16)
    q_c = (|A_c| * y1 + 2^(15 + L)) >> (16 + L)
    out_c = sat12(sign(A_c) * q_c)

``SEED[i]`` is ``2^22 / (1040 + 32 i)`` rounded to the nearest integer. A table of 16 seeds leaves ``q`` up to 2 units low near full scale after one Newton step, so a pass would change a flat image. With 32 seeds a flat image passes unchanged for every ``Wsum``, and ``q`` is never more than one unit from the exact quotient.

== ==== == ==== == ==== == ====
i  SEED i  SEED i  SEED i  SEED
== ==== == ==== == ==== == ====
0  4033 8  3236 16 2703 24 2320
1  3913 9  3158 17 2648 25 2280
2  3799 10 3084 18 2595 26 2241
3  3692 11 3013 19 2545 27 2203
4  3591 12 2945 20 2497 28 2166
5  3495 13 2881 21 2450 29 2131
6  3404 14 2819 22 2405 30 2097
7  3318 15 2759 23 2362 31 2064
== ==== == ==== == ==== == ====

Skip and stage enables
~~~~~~~~~~~~~~~~~~~~~~

A center whose block has ``s`` above the skip threshold (``s > skip``) leaves every EPF pass with its center pixel unchanged. Gaborish does not skip. A disabled stage outputs its center pixel unchanged, with the same latency as when enabled.

Fixed-point model
-----------------

``model/jxl_rf_model.py`` implements this section and the strip rules below in plain Python integers. It is the reference: the RTL matches it bit for bit on every output pixel of every strip of at least 8 rows. ``model/gen_cases.py`` writes the bench's vectors into ``tests/cases/``.

Strip sequencing
----------------

The stages take one pixel position per slot. A position is either a pixel that was accepted on ``pix_in``, a padding position or a flush position.

- Within a strip, from its first accepted pixel to its last, a gap on ``pix_in_valid`` stalls the pipeline. No slot runs until the next pixel arrives.
- A ``pix_in_last`` on column W-1 ends the strip. A ``pix_in_last`` on another column also ends it and sets the protocol error bit. ``pix_in_ready`` then falls and padding positions complete the row to column W-1. A padding position holds zero in every channel, is filtered as part of the strip and gives no output pixel. A block whose first pixel is a padding position has inverse sigma 0.
- After a strip has ended, the pipeline still holds its last 7 rows and some columns. At the start of each row, if a pixel waits in the input register, it starts the next strip at column 0. Otherwise, while pixels of the old strip are still inside, a whole flush row of W positions runs and ``pix_in_ready`` stays low until that row ends. Flush positions give no output. The next strip can therefore begin only at column 0 of a row, and a strip never sees a flush position in its middle.
- Apart from the sigma bank wait below, back-to-back strips follow each other with no empty slot. The first rows of the next strip run in the slots in which the old strip's last rows are produced. Each stage mirrors by its own row count, so the two strips do not mix.
- There is one output pixel for each accepted input pixel, in input order. ``pix_out_last`` is set on the output pixel of the input pixel that carried ``pix_in_last``.
- A strip shorter than 8 rows also sets the protocol error bit. Its output count and ``pix_out_last`` follow the rules above, but its pixel values are not specified. The strips after it are filtered normally.
- A new strip takes the next sigma bank. If pass 2 still reads that bank for an earlier strip, the new strip waits, with flush rows and ``pix_in_ready`` low, until the bank is free. The input rewrites a bank three block rows after it last wrote it, so pass 2 has the two block rows in between to finish with it. These can be as few as 9 rows, when a strip's last block row is one row high. At N = 3 only a strip shorter than 8 rows makes the next one wait. At N = 6 pass 2 lags more slots, and at W = 16 a strip whose last block row is one row high makes the next strip wait one flush row. The wait changes no pixel value.

Configuration is taken only between strips, with the pipeline empty (see :doc:`interface`), so W and every weight are constant within a strip.

Pipeline
--------

======================== ====== ============ ================ ==========================
Stage                    Radius Lines stored SRAMs            Depth budget at N = 3
======================== ====== ============ ================ ==========================
Input register, counters 0      0                             3 cycles, waiting included
Gaborish                 1      2            1 (2 lines/word) 10 cycles
Pass 0                   3      6            2 (3 + 3)        34 cycles
Pass 1                   2      4            2 (2 + 2)        22 cycles
Pass 2                   1      2            1 (2 lines/word) 16 cycles
Output FIFO              0      0                             3 cycles
======================== ====== ============ ================ ==========================

Latency budget
~~~~~~~~~~~~~~

A stage of radius R processes the center at column x in the slot in which column x + R of its input arrives, R rows below. The radii add up to 7, so an interior output pixel leaves 7 W + 7 slots plus the summed stage depth after its input. At four cycles a slot that is 28 W + 28 cycles plus the depth. The limit is 28 W + 120 with the output unstalled, so the summed depth must stay at or below 92 cycles. The table sums to 88 and keeps 4 in reserve. At the line end a stage finishes the last R centers of a row while the first R columns of the next row arrive, so no slot is lost.

The bound is met at N = 3, the delivered value. At N = 6 latency is at most 14 W + 68 cycles with input at one pixel per slot (every two cycles), and up to 28 W + 129 cycles, over the bound, with input at one pixel every four cycles.

Slots
~~~~~

``rf_control`` keeps the slot phase (0 to S-1, S = 12 / N). It decides in the cycle before phase 0 whether the next slot runs. A slot runs when an input pixel, a padding position or a flush position is due and the output FIFO has room for the one pixel that the slot can write. A slot that runs runs all its S cycles, so a stall never splits an SRAM read from its capture. While no slot runs, every stage holds its state with its clocks gated.

Stage stream
~~~~~~~~~~~~

Every stage takes one stream word per slot and passes one to the next stage. The word holds the pixel and these tags:

============ =============================================================
Tag          Meaning
============ =============================================================
``real``     an accepted input pixel, so the output gets a pixel for it
``last``     the pixel carried ``pix_in_last``
``x``        the column of the position (8 bits)
``col0``     the position is column 0 of its row
``first``    the row is the first row of a strip
``flush``    the row is a flush row
``row8``     row within the block, ``y & 7`` (3 bits)
``bank``     sigma bank of the row's block row (2 bits)
============ =============================================================

A stage's output word describes its center position, so every stage sees the same raster, delayed. The stage keeps the row tags of the rows in its window in flops and uses them to find the strip boundaries between those rows. Pixel data is stored in the SRAMs. Tags are never read from an SRAM, so an unwritten word after reset can give wrong pixels only to positions that produce no output.

Line buffer
~~~~~~~~~~~

Each stage of radius R stores its last 2R input rows. The SRAM word at address x holds those rows at column x, at most three 36-bit lines a word, and the unused bits are written as zero. In each slot the stage reads the word of the incoming column in phase 0. The SRAM output is held only while ``ce_in`` is high, so a capture register beside the SRAM pins takes the data in phase 1. In phase 2 the column slice (the 2R stored rows and the incoming pixel) is mirrored vertically for its own center row and shifted into the window, and the word is written back with the oldest row dropped and the incoming row added. At N = 6 the write moves to phase 1.

Window
~~~~~~

The window is a shift register of 2R + 1 column slices. Slices are mirrored vertically when they enter, so the window only has to mirror horizontally. That choice depends on the center column alone (within R of column 0 or column W-1). Positions that no pass reads are removed by synthesis. Pass 0's window keeps 37 pixels.

Window and sigma registers feed many multiplexers. Hot registers are cloned in the RTL with a keep attribute, so that none drives more than 24 loads. The clones stay on the scan chains.

Sigma store
~~~~~~~~~~~

Flops for 3 block rows of 33 blocks of 8 bits (792 flops), written by the input stage when it accepts a sampling pixel and banked by block row modulo 3. The bank counter advances at the first row of every block row, the first block row of a strip included, and it is never restarted between strips. Each pass follows the same bank in its row tags. Within a strip pass 2 lags the input by less than 16 W slots, so a bank is never rewritten while a pass still reads it. Across a strip boundary the next strip waits for its bank (see Strip sequencing). Each pass copies the inverse sigma of its center's block into its own register once a slot.

Pass 0 lanes
~~~~~~~~~~~~

Pass 0 weighs N neighbors a cycle over the S cycles of a slot. Each lane takes the plus patch around its neighbor and around the center from the window through a registered select, forms the 15 absolute differences, sums them per channel, scales and adds them into D, and forms the weight. Lanes share one ``K``, which is registered once per lane. The weighted sums and the weight sum are accumulated over the slot and normalized once a slot. Passes 1 and 2 use ceil(N / 3) lanes and the same weight and normalize modules.

Output
~~~~~~

A 4-entry FIFO holds output pixels. ``pix_out_ready`` feeds only its read side, and ``pix_out_valid``, ``pix_out_data`` and ``pix_out_last`` come from its flops. Only positions with ``real`` set are written into it.

Clocks and clock gating
-----------------------

``clk`` (943 ps) runs the datapath, the line buffers, control and the core side of the crossings. ``pclk`` (``apb_pclk``, 10 ns) runs the APB registers and is asynchronous to ``clk``.

Each stage has two clock gates (``rf_clock_gate``, the ASAP7 ICG cell). The first is enabled while a slot runs and clocks the stage's window, line control and center delay. The second is enabled while a slot runs and the stage is enabled, and clocks its arithmetic. While the internal core reset is asserted every gate is open, so that every synchronously reset flop sees clock edges during reset. In test mode the gates' test enable opens them.

Every SRAM is clocked about 50 ps ahead of the flops around it. That gives its inputs the 50 ps of hold that the macro needs at every corner, and gives the read path the same time.

Crossings
~~~~~~~~~

Every signal that crosses between ``clk`` and ``pclk`` passes a two-flop synchronizer (``rf_sync``), except the configuration transfer copy.

- Apply. An accepted write of 1 to ``CONTROL.apply`` sets the apply strobe, a flop, for one ``pclk`` cycle. The strobe loads the transfer copy (188 flops, no reset) from the APB registers and sets the request flop. The core synchronizes the request, and when it takes the apply it loads its shadow from the copy and sets its acknowledge. The synchronized acknowledge clears the request, and the acknowledge falls once the core sees the request at 0. The core reads the copy without synchronizers, because the copy is stable from two ``clk`` edges before the core sees the request until the core has taken it. The functional SDC bounds every path from ``pclk`` to ``clk`` by one ``clk`` period, which keeps the copy settled at the shadow before the core sees the request. ``apply_pending`` is the strobe, the request or the synchronized acknowledge, and a second apply is rejected while it is set, so the copy never changes while the core may read it.
- Status. ``busy``, ``shadow_valid`` and ``protocol_error`` leave core flops and are synchronized into ``pclk``.
- Error clear. A write of 1 to ``STATUS`` bit 3 sets the clear strobe, a flop, which sets a request flop on the APB side. A two-flop synchronizer brings the request into the core, and its output is also the acknowledge, which a second synchronizer brings back to clear the request. The core holds ``protocol_error`` at 0 while it sees the request. A clear written while the acknowledge is on its way back is kept in a flop and starts a new handshake when the first has ended. The APB side masks the synchronized ``protocol_error`` to 0 while a clear is in flight (strobe, request, kept clear or acknowledge set).

Resets
------

``rst_n`` (core) and ``apb_presetn`` (APB) assert asynchronously and are released through ``rf_reset_sync``. ``pix_in_ready``, ``pix_out_valid`` and ``apb_pready`` are gated by the asynchronously asserted internal reset, so that no port completes a transfer in the cycle in which its reset arrives. The APB port then stays in wait states for two ``pclk`` cycles after its internal reset is released, until the synchronizers from the core, which that reset clears, carry the core's values. Every other flop is reset synchronously from the released reset, or has no reset (datapath, SRAM data, the configuration transfer copy), because ASAP7 scan flops have no asynchronous reset. The transfer copy and every register that the other clock domain reads take their load enables from flops, never through the asynchronously asserted reset. An enable that passed through it would change at each flop at a different time when the reset arrives close to a clock edge, and could load part of a word. The apply and clear strobes are flops for this reason, and the core's slot and apply decisions take the end of the reset hold from its flop. The internal core reset is held for 32 cycles after ``rst_n`` is released, with every clock gate open, so that the stage delay lines, which have no reset, are flushed with positions that give no output. What each reset does alone is given in :doc:`interface`.

Test
----

Full scan with ASAP7 SDFH flops, whose output is inverted, so a chain inverts at every flop. Every flop except the reset synchronizers is on a chain. There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``, none crosses clocks and none ends on a synchronizer's first stage. The chains are stitched by placement. ``scan_out`` is gated by ``test_mode``, so it is constant in functional mode.

Modes:

- ``func``: ``test_mode`` = 0 and ``scan_en`` = 0, ``clk`` at 943 ps, ``pclk`` at 10 ns.
- ``shift``: ``test_mode`` = 1 and ``scan_en`` free, so that shift and capture paths are both timed. ``clk`` and ``pclk`` at 10 ns. The reset synchronizers are bypassed in test mode.

Memories
--------

Six ``fakeram_256x128`` macros (16.72 x 84 um) stand behind ``rf_sram_256x128``. Their pins lie on one long edge in M4, with ``rd_out`` in the lower 37 um and the address, enables and clock at the upper end. The macro has only a typical view, so every figure that rests on it is an estimate, and sign-off derates it by 10%. The kit's behavioural model ORs each write into the old word and returns X while ``ce_in`` is low, so the project's simulations use ``rtl/sim/fakeram_256x128.v``, which writes plainly.

Floorplan
---------

The RTL is frozen at commit 6ddfbc2. Trial synthesis gave twice the first estimate (below), so the outline was computed from the scan netlist of that commit at N = 3, and ``flow/config.tcl`` now fixes it (``fixed_core``); it no longer follows the netlist's area. The floorplan stage measured, for that netlist:

- standard cells 14,212.1 um2, taps 142.4 um2 (4,883 cells) and SRAMs 8,426.9 um2, 22,781.4 um2 in all,
- core at 56%: 22,801.7 / 0.56 = 40,717 um2 with the first pass's tap estimate, on the placement grid 254.718 x 159.840 um (4,717 sites by 592 rows, aspect 1.594, utilization 55.95% with the real taps),
- core margins of 2.16 um on every side, for a die of 259.038 x 164.160 um (42,524 um2), which the locked limits hold as the goal ``die_area_um2``.

The floorplan check (``scripts/check_floorplan.tcl``) holds the core, the die, the core's origin, the aspect and the die-area goal to these figures, independently of ``flow/config.tcl``.

The standard cells were first estimated at 7,150 um2 (about 7,500 scan flops at 0.36 um2, of which the windows take 2,600, and 42,500 logic cells at 0.1 um2), the taps at 165 um2 and the six SRAMs at 8,430 um2. Utilization is cells, taps and SRAMs over the core, measured on the scan netlist at the floorplan. At 56% that estimate gave a core of about 28,100 um2, or 212 x 133 um at 1.6:1.

- The SRAMs form one row along the north edge, flush with it, in data-flow order from west to east. Gaborish's SRAM (MY, pins east) is at the west edge, then the pass 0 pair (MY and R0, pins facing across a 16 um channel), the pass 1 pair in the same way, and pass 2's SRAM (R0, pins west) at the east edge. No SRAM is rotated, because its M4 pins would then leave across the M4 direction.
- Each pair's channel holds only its capture and write-word registers next to ``rd_out``. Every window sits in the logic band directly below its SRAMs. The band holds the stages from west to east under their SRAMs, and pass 0's arithmetic spreads under its pair and the gap towards pass 1.
- Pins: ``pix_in_`` on the west edge below Gaborish's SRAM, ``pix_out_`` on the east edge below pass 2's SRAM, and ``apb_``, ``scan_``, ``test_mode``, ``clk`` and ``rst_n`` on the south edge, with ``clk`` near the middle.
- Gaps beside a macro narrower than 14 um are blocked, since they get no taps.
- Power grid: M1 and M2 follow-pins, M5 and M6 straps, M7 only for via stacks, M8 and M9 straps, block pins on M9. The SRAM supply pins (M4) join M5 straps over the macros. Signals use M1 to M7.
- Clock: the ``clk`` tree starts near the middle of the south edge, with the SRAM clock pins on the register tree. ``pclk`` has its own tree at the APB registers.

Planned size
------------

The requirements estimate about 50,000 placed cells. Trial synthesis corrected that estimate to about 106,000 synthesized cells at N = 3 (trial synthesis run record): 106,475 cells, 100,891 without buffers and ties, and 11,455 flops for the RTL of commit 1c15cf0. The design is neither padded nor cut to either figure; the difference is arithmetic that the specification asks for. By stage, with the same recipe:

================================== ========= =========== =====================================================
Stage                              Cells     Flops       What takes the cells
================================== ========= =========== =====================================================
Gaborish                           3,572     297         the 3 x 3 kernel of three channels
Pass 0                             31,825    2,820       12 neighbors, plus-shaped patch, 7 multipliers a lane
Pass 1                             15,077    1,342       4 neighbors, plus-shaped patch
Pass 2                             17,160    1,151       4 neighbors, center-only patch
Windows, line buffers, sigma store not apart about 5,300
Control, APB, input and output     not apart
Synthesized, in all                106,475   11,455
================================== ========= =========== =====================================================

The stage rows were synthesized one stage at a time; the windows, line buffers, sigma store, control and ports were not synthesized apart, so their cells are the remainder of the total (about 38,800). ABC maps adders to XOR2, NOR2 and MAJ cells (16,714 XOR2x2 and 4,022 MAJx2), which inflates the count more than the area.

The build of run record 20, on the current RTL, synthesizes to 110,201 cells (sign-off's count). The placement stage's port and repair buffers bring the placed design to 112,106 cells, and the clock tree, the hold buffers and the ECO bring the final database to 122,851, taps and fill not counted. Run record 21 rebuilt it from the routing stage on: with its 17 clock pin buffers and the hold buffers at global routing (533, against run 20's 78), its final database has 123,310. The locked limits plan 100,000 synthesized cells, and sign-off holds the synthesized netlist to at most 1.5 times that figure.

Routing and the ECO
-------------------

The routing stage routes the block globally and in detail. Both grades assign layers in the global route by resistance (``global_route -resistance_aware``), because otherwise the leaf nets of the pass 0 clock lie largely on M2 and M3, and on run 22's clock tree the global routes put setup at -299.8 ps and hold at -248.9 ps before repair, against -30.1 and +4.3 ps with it (run records 18 and 22). Between the two it reads the slew of every register and clock gate clock pin at SS on the global routes' parasitics. The clock tree is built on placement estimates, which miss the detours and via stacks of the routed tree: on run 20's tree they put a leaf of 20 pass 0 channel registers at 32 ps, where the routed block read 68 ps, and only the global routes showed it (72 ps). Pins over 45 ps get a clock buffer at their centre, one for each group of pins within 20 um on a net, driven from that net. A centre inside a channel's region moves down to the channel's mouth, so the channel keeps only its registers, and the SRAM clock pins keep their own buffers and leads (``clock_pin_*`` in ``flow/route.tcl``). In run 21 the step put 17 buffers in and took the worst register or clock gate pin from 124 to 57 ps on the global routes (run record 21).

The ECO stage then fixes the last setup, hold, slew and port-buffer misses on the routed database with its extracted parasitics (slew against a limit 5% below the cells' 320 ps, since its own routing moves every slew: run 22's three pins at 322.3 ps had read under 320 ps there), redoes the global route of the nets whose pins changed, removes every signal and clock wire, and lays the whole block again from the guides. The block is therefore routed in detail twice, about 90 minutes each at 8 threads with a peak of about 41 GB (run record 09).

Routing obstructions on M2 to M7 keep every signal wire at or below 162.467 um, 0.467 um above the core's top edge, through both routings, and the finish stage takes them out again. The LEF abstract's blockages are then written to that height, so every layout of either grade has release 1.0's abstract. Without them the fast grade's run 19 ran 70 nets up to 163.949 um in the band below the die's top edge.

The ECO keeps the full second routing because routing with the old wires kept did not finish (run records 08 and 09). Twice the detailed router stopped at a flop's SE pin without an access point (DRT-1231). What was established:

- Pin access found an access point for every pin of the edited database, and the flop and its neighbours in the row kept their masters and places.
- In the second run no net that reaches an SE pin had lost its wires, and the stop came at the same pin; re-placing the fill was ruled out by a run without fill.
- With the old wires kept, the router still swept every region of the block in its first iteration, so keeping them saved no time: its track assignment covered 489,325 vertical wires against 489,065 in a full routing.
- With every signal and clock wire removed and the guides kept, the router passed the same point with no DRT-1231, and the stage then routed clean in one attempt.

The cause inside the router was not traced: the kept wires and vias around the pin were not examined, and no further run was made, since each attempt needs the machine's whole memory for up to an hour. The full second routing therefore stays. A metal-only change after release would not keep the frozen wires with this flow.

Since every net is routed again, a net's slew after the ECO is not the slew that its edits were judged on. In the clean build of run record 11 the worst load of a 111-load repair-buffer net had 237 ps at FF on the routing stage's wires and 329 ps after the second routing, over the limit of 320 ps. The ECO therefore splits every net of 32 loads or more whose worst load is within 35% of the slew limit at either corner (``eco_split_loads`` and ``eco_split_margin`` in ``flow/config_eco.tcl``): the half of its loads farther from the driver, taken along the longer side of their spread, moves to a copy of the driver placed at that half's centre and fed from the same inputs. No path gains a stage, and each half has about half the load and half the spread of wire. On the placed database of run record 12, with placement parasitics, the step found nine such nets and legalization moved no cell farther than 8 um (a scratch script, not kept).

The copy's input pin loads the net that feeds the driver, and the step does not judge that net's slack. In run record 12 the copy of the 111-load buffer ``place6529`` added about 4 fF to the output of an AND2x2 on the path from the ``pix_out_ready`` port into the output stage's store, and that path went from +24.0 ps at routing to +11.0 ps, the block's worst setup slack (run record 13). A split whose input net has little setup slack would need a stronger or a new driver for that net; the step does not do this yet.

The fast grade sets ``eco_split_input_slack`` to 30 ps (``flow/grade_fast.tcl``): a split whose driver has an input with less setup slack than that at SS is left out, and the ECO's report names the net and its slack. The 1.06 GHz grade keeps the step as released.

The Vt stage that follows works on the routed database with its extracted parasitics and changes masters only, to their SLVT twins, so no cell moves and no wire changes. The driver of each net over the slew limit takes its twin, and so do the logic cells of the ten worst paths into each endpoint below 5 ps of setup slack at SS, as in the ECO's own setup rounds before its routing. In run record 20 the ECO's routing left five endpoints at up to -2.9 ps, and the stage gave 69 cells SLVT and took the block to +14.7 ps; in run record 21, six at up to -2.6 ps, 116 cells and +7.1 ps.

Speed grade at 1.15 GHz
-----------------------

The same RTL, outline, pins, SRAM row and power grid are closed at a second grade, ``jxl_rf_fast``, with ``clk`` at 870 ps (1.149 GHz). One pixel every four cycles is then 287.4 Mpixel/s, against the grade's goal of at least 287.0. ``shift`` and ``apb_pclk`` stay at 10 ns, the uncertainty at 28 ps for setup and 8 ps for hold, OCV at 5%, and the corners at SS and FF. The port budgets keep their absolute values (380, 420 and 470 ps, and 5 ns on the APB side), so each port path has 73 ps less inside the block. The fixed latency is counted in cycles, so its bound is unchanged.

- Names: the sign-off configuration ``signoff/jxl_rf_fast.toml`` with the locked limits ``signoff/jxl_rf_fast.limits.toml``, the design description ``design_fast.json`` (``design.json`` with ``clk`` at 0.870 ns), the flow settings ``flow/grade_fast.tcl`` and the build folder ``build/jxl_rf_fast/``. ``make GRADE=fast`` selects them.
- One source for the period: ``CLK_PERIOD_PS`` in the environment, 943 when unset. The functional SDC, synthesis and the exception breakdown read it, so the 1.06 GHz grade's resolved SDC is that of release 1.0.
- Synthesis gives the same netlist at 870 ps as at 943 ps (``cmp`` of the two), since its ABC script maps for area and delay without a delay target.
- Means, in this order: the Vt mix (SLVT up to 32% of cells), the port registers' clock arrival and clock skew, useful skew at inner endpoints, and the placement of pass 0's arithmetic. An RTL change is made only with a reason from placed and clocked timing, as a patch applied to a copy for this grade alone; a change of pipeline depth gets a design review first.
- First target: the path from ``pix_out_ready`` into the output stage's store, +11.0 ps at 943 ps in release 1.0 and so about -62 ps at 870 ps. Its capture registers were clocked about 18 ps ahead of the mean of the ``clk`` registers at SS, and with the early derate 46.5 ps ahead of the late mean arrival that the budget counts from. The clock tree stage gives them clock buffers of their own, one leaf net at a time, until their arrival is 20 ps past the mean at SS (``port_skew_*`` in ``flow/config_late.tcl``, set in ``flow/grade_fast.tcl``). The clock check holds port registers to 5% of the period around the mean, 43.5 ps at 870 ps.
- Checkpoint: after the clock tree stage, with propagated clocks and hold buffers in, setup at SS must be within 5% of the period (-43 ps), port paths included, before routing starts.
- Mutants: the RTL and the bench are those of the 1.06 GHz grade, so the mutants draw and its five survivors are too. The grade carries the row ``jxl_rf_fast:mutants:all`` in ``signoff/pending`` and is not signed off while it stands.
