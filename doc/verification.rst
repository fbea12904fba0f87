jxl_rf verification plan
========================

The top-level testbench ``tb/jxl_rf_tb.sv`` drives the block through its ports only and compares every output pixel with vectors from the fixed-point model. It is self-checking and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. A run is chosen with ``+test=NAME`` and reads the case of the same name from ``tests/cases/``, or the case given by ``+case=NAME``.

Vectors
-------

``model/gen_cases.py`` writes three files for each case. Every file is read with ``$readmemh``, one word a line.

``NAME.cfg``
    Line 0 holds the number of strips. Each strip then has 16 words: the number of input pixels, the flags, and the values of ``STRIP``, ``ENABLE``, ``GAB_X``, ``GAB_Y``, ``GAB_B``, ``EPF0_SCALE``, ``EPF1_SCALE``, ``EPF2_SCALE``, ``EPF_MULT``, ``EPF_BORDER`` and ``EPF_SKIP``, followed by three zero words. Flag bit 0 means that the configuration is applied before the strip. Without it the strip runs with the configuration in force. Flag bit 1 marks a strip whose pixel values are not specified (shorter than 8 rows), for which only the count and ``pix_out_last`` are compared.

``NAME.in``
    One word per input pixel in input order: ``pix_in_last`` in bit 44, ``pix_in_sigma`` in bits 43:36 and ``pix_in_data`` in bits 35:0.

``NAME.out``
    One word per expected output pixel in output order: ``pix_out_last`` in bit 36 and ``pix_out_data`` in bits 35:0.

The model filters each strip alone with that strip's configuration. It applies the padding rule for a ``pix_in_last`` off column W-1 and gives every input pixel one output pixel.

Runs
----

Twelve runs, under 40 s together. A run whose input is paced at one pixel every four cycles with the output unstalled prints ``FIGURE latency_slack_cycles``, the least over its pixels of 28 W + 120 minus the cycles from the pixel's input handshake to its output handshake.

================== ==================================================== ===============================================================
Run                Case                                                 Bench behaviour
================== ==================================================== ===============================================================
``basic``          W = 16, reset configuration, strips of 16, 8 and     input paced, output unstalled, strips back to back
                   12 rows, random pixels and sigma
``workload``       W = 254, block phase 7, three strips of 8 rows,      input valid held high, output unstalled, strips back to back.
                   smooth random image with edges                       Prints ``FIGURE mpixel_per_s`` over all output pixels
``widths``         W = 17, 256, 16 and 100 with block phases 3, 0, 5    input paced, output unstalled, one apply before each strip
                   and 1, 8 to 10 rows, each strip with its own apply
``stalls``         W = 16 and 20, strips of 9 to 12 rows                random input gaps of 1 to 2W + 7 slots, within strips and
                                                                        between them (5 slots among them), random ``pix_out_ready``
``skip_border``    W = 32, six strips of 8 rows, each with its own      input paced, output unstalled
                   apply: every stage enable pattern of interest, skip
                   thresholds on both sides of the sigmas, border
                   factors 0, 64 and 255, sigma 0 and 255
``saturate``       W = 16, pixels at -2048 and 2047 in patterns, edge   input paced, output unstalled
                   and corner weights up to 1023, scales and
                   multipliers 0 and 255
``apply``          four strips A to D with widths 64, 48, 32, 32        apply of B written during A, a configuration write while it is
                                                                        pending (expects ``apb_pslverr``), a ``STATUS`` write of 0xF
                                                                        while it is pending (no ``apb_pslverr``, status unchanged), an
                                                                        unmapped read and write (expects ``apb_pslverr``). C is applied
                                                                        during B's drain after a first apply of other values, and sent
                                                                        when ``apply_pending`` clears. D runs back to back with C
``protocol_error`` case ``last`` (``+case=last``)                       input paced, output unstalled. B's configuration is applied
                   (W = 16, A ends at row 20 column 5, then B, C of 4   during A, so the core takes it after A's drain.
                   rows, E of 3 rows and D of 8 rows without apply)     ``protocol_error`` must read 1 once ``apply_pending`` clears,
                                                                        on three later reads and on the first read after an
                                                                        ``apb_presetn`` pulse. A ``STATUS`` write of 0x7 changes
                                                                        nothing. B then stops after W + 3 pixels, and once ``STATUS``
                                                                        reads 0xD, 13 ``apb_presetn`` pulses of 1 to 3 cycles follow,
                                                                        each with a ``STATUS`` read that waits in its access phase
                                                                        across the reset, is set up 0 to 4 cycles after the release, or
                                                                        is set up in the first cycle in which ``apb_pready`` is high.
                                                                        That read and the next must return 0xD. The bit reads 0 from
                                                                        the read after software writes 1 to ``STATUS`` bit 3 (three
                                                                        writes back to back). B goes on, C, E and D follow back to
                                                                        back, and a read after B shows 0. The pixels accepted before B
                                                                        goes on are left out of ``latency_slack_cycles``. ``rst_n``
                                                                        after D clears the bit, and an apply written while ``rst_n`` is
                                                                        held, with a ``STATUS`` write beside it, is taken after the
                                                                        release
``reset_core``     A, B and C with W = 16, each applied                 ``rst_n`` in the middle of A with ``pix_out_ready`` held low;
                                                                        a pixel offered in the first cycle after the reset ends must
                                                                        wait for the apply; B and C then compared in full; A compared
                                                                        up to the reset
``reset_apb``      A applied, B without apply, C applied                during A an apply of other values is written and
                                                                        ``apb_presetn`` is pulsed while it is pending; an APB access in
                                                                        the first cycle after that reset ends; B must match A's
                                                                        configuration
``sigma16``        W = 16, three back-to-back strips of 32 rows, a      input paced, output unstalled
                   different sigma in every block
``phases``         W = 24, eight strips of 8 rows, block phases 0 to 7, input paced, output unstalled
                   each applied, border factor not 1
================== ==================================================== ===============================================================

Model
-----

``model/jxl_rf_model.py`` follows :doc:`plan` in plain integers. The plan leaves the mirroring of a strip of fewer than 4 rows open, and the model mirrors again until each coordinate lands inside. No compared output depends on this rule, because the values of such a strip are not compared.

``python3 model/gen_cases.py`` rewrites the vectors in ``tests/cases/`` and prints, for each case, the spread of the EPF weights, the skipped centers and the saturated results. ``python3 -m pytest model`` checks the model against the rules of :doc:`plan` and checks that the committed vectors are current.

Known weaknesses
----------------

- Latency is printed as a figure and checked by sign-off only. No run fails when a pixel takes longer than 28 W + 120 cycles.
- No run bounds how long ``pix_in_ready`` stays low between strips.
- The core's status is held still around the ``apb_presetn`` pulses of the ``protocol_error`` run, so no run reads a status bit that changes while the APB side is in reset or just after its release.
- No run checks the edge at which ``apb_pready`` rises after ``apb_presetn``. A transfer may wait up to 16 cycles, the bench's APB wait limit.
- The three clears of the ``protocol_error`` run are written while B is stopped with ``busy`` set, so no run clears ``protocol_error`` with the core idle.
- The second ``STATUS`` read after each ``apb_presetn`` pulse of that run has not been seen to fail, since it also returned 0xD on the RTL before the port waited for the status synchronizers.
- The wait for a busy sigma bank is described in :doc:`plan` only, not among the requests of :doc:`interface`.
- Five of the 30 mutants of the full draw survive. Survivors 11 and 19 change no port in any cycle, found by reasoning on the RTL and by a random simulation that is not kept in the repository. The reasons for all five are in ``signoff/pending``.
