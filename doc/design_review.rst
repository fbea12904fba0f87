Design review
=============

The block plan was reviewed twice against the requirements by reviewers who had no part in it. The crossing change, which registers the apply strobe and adds the clear of ``protocol_error``, was reviewed the same way (rows C), by reviewers who had only the requirements and the plan with its interface and integration notes. They worked concrete cases through the plan and reported the faults they could show. Every fault in rows R and S was fixed in the plan before the RTL was written, and each one has a bench run, a flow run or a CI check that fails without its fix. The faults of the crossing review were fixed in the documents, since the RTL already behaved as they now state, except C1, which is fixed in the RTL. A C row names a bench run only where one covers the case. Bench runs are named as in :doc:`verification`.

======= ======== ============================================================== ============================================================== =====================================
Id      Severity Failing case                                                   Fix                                                            Covered by
======= ======== ============================================================== ============================================================== =====================================
R1      high     With a sigma store of 2 block rows, at W = 16 and N = 4 or 6   3 block rows of 33 blocks, banked by block row modulo 3, safe  bench ``sigma16``
                 pass 2 still reads block row b-2 when the input writes block   within a strip for any lag under 16 W slots. A new strip
                 row b into the same bank                                       waits while pass 2 still reads its bank (S6)
R2      high     An apply made between strips was loaded at once, so a          The shadow is loaded only between strips with the pipeline     bench ``apply``
                 second apply replaced it and a 256-wide strip ran as 240-wide  empty, and a strip always uses one configuration
                 rows
R3      high     Pass 0's window (1,332 flops, 485 um2) does not fit the 16 um  Only capture and write-word registers sit in the channel, the  CI floorplan check, placed density
                 channel beside ``rd_out`` (439 um2 inside the halos)           windows sit in the band below                                  map in the placement run record
R4      medium   A drain after every strip makes a 4K frame take 33.35 ms       The next strip enters during the old strip's flush unless an   bench ``workload`` (``mpixel_per_s``),
                 against 33.33 ms                                               apply is pending, and a block phase register allows a          bench ``stalls``
                                                                                7-column apron
R5      medium   A two-entry input register with valid held high makes each     ``pix_in_ready`` rises only when the register will be empty    ``latency_slack_cycles`` in every
                 pixel wait 7 cycles, about 28 W + 122 cycles of latency        after the coming slot                                          paced, unstalled bench run
R6      medium   At N = 4 or 6 with input at one pixel every four cycles only   N = 4 or 6 only if the latency bound holds with paced input    trial synthesis run record
                 some slots run, so latency reaches 28 W + 192 at N = 6
R7      medium   A misplaced ``pix_in_last`` or a strip cut by ``rst_n`` never  ``pix_in_last`` ends the strip wherever it falls and sets the  bench ``protocol_error``, bench ``reset_core``
                 ended the strip, so every later strip stayed offset            protocol error, ready stays low after ``rst_n`` until the
                                                                                shadow is valid
R8      medium   ``apb_presetn`` alone reset the held copy while the core's     The transfer copy has no reset and is loaded only at apply     bench ``reset_apb``
                 synchronizer still read the request, so the core could load
                 reset values or a mix
R9      medium   A synchronous-reset ``pix_in_ready`` accepts a pixel as the    Ready and valid outputs and ``apb_pready`` are gated by the    bench ``reset_core``, bench
                 logic clears, and an APB write just before the internal reset  asynchronously asserted internal reset                         ``reset_apb``
                 is released is acknowledged and lost
R10     medium   6,000 flops is below what the plan's own structures need, and  7,500 flops, taps counted in utilization, outline recomputed   trial synthesis run record
                 taps were left out of utilization                              at trial synthesis
R11     low      The kit's SRAM model ORs each write into the old word, so a    The project's simulations use a model that writes plainly      every bench run, scan shift
                 line buffer that rewrites a word fails in simulation                                                                          simulation, four-state simulation
S1      high     W = 16: a strip that starts after a gap of five slots meets    Flush positions run only in whole rows with ready low, a strip bench ``stalls`` (gap of 5 slots after
                 flush slots that have already advanced the old strip's         starts only at column 0, and a gap within a strip stalls       a strip end and after a strip's fifth
                 columns, so one of the strips reads wrong pixels               the pipeline                                                   pixel)
S2      high     An apply made while a strip drains, before the next strip's    An apply seen between strips lowers ready, the old strip       bench ``apply`` (C applied during B's
                 first pixel, changed the configuration under the draining      drains, and the shadow loads with the pipeline empty           drain)
                 strip
S3      medium   Stage control behind a clock gate that only opens when a slot  Every clock gate is open while the core reset is asserted,     bench ``reset_core`` (reset with
                 runs kept its state through ``rst_n`` with the output stalled  and the reset lasts two edges after the gates open             the output stalled)
S4      medium   The bank counter restarted at every strip, so the next         The bank counter advances at every block row and never         bench ``sigma16`` (back-to-back
                 strip's block row 0 overwrote the bank that the old strip's    restarts between strips                                        strips of 32 rows)
                 last rows still read
S5      medium   After a misplaced ``pix_in_last`` the next strip entered at    Padding positions of value zero complete the row before the    bench ``protocol_error`` (last at row 20,
                 column 0 while the old row was incomplete, so row 19 came out  next strip enters, and the model applies the same padding      column 5)
                 scrambled
S6      medium   A strip shorter than 8 rows advances the sigma bank counter    After a short strip the next strip waits with flush rows until bench ``protocol_error`` (two short strips,
                 by one block row, so the next strip's first block row can      the bank it will write is free, with ``pix_in_ready`` low      then a strip without apply), with
                 take the bank that pass 2 still reads for the strip before     so that no accepted pixel waits                                its latency figure
C1      medium   After ``apb_presetn`` alone the first ``STATUS`` access can    The APB port stays in wait states for two more ``pclk`` cycles Bench ``protocol_error`` (``STATUS``
                 read ``busy``, ``shadow_valid`` and ``protocol_error`` as 0    after its internal reset is released, until every synchronizer reads across, just after and in the
                 while the core holds 1, because the status synchronizers reset from the core carries the core's value                         first ready cycle after
                 with the APB side                                                                                                             ``apb_presetn``), sign-off fault
                                                                                                                                               ``status_before_sync``
C2      medium   ``apb_presetn`` withdraws a request that the core has seen and None in the RTL, where the core takes only a live request. The :doc:`interface`, Resets. Bench
                 not yet taken. The interface did not say whether               interface states that ``pix_in_ready`` rises again, the shadow ``reset_apb`` for a request seen
                 ``pix_in_ready`` stays low or the shadow loads                 is kept and software applies again                             during a strip, reasoning on the RTL
                                                                                                                                               for one seen between strips
C3      medium   A clear that meets a strip error or another clear had no       A rule in the interface. An error recorded before the clear's  :doc:`interface`, Order of requests.
                 outcome checkable at the ports. An error recorded just after   write is cleared, one recorded more than ten ``pclk`` cycles   Bench ``protocol_error`` (three
                 the write is cleared too, and merged or kept clears do not act after the last clear's write is kept, and in between the       clears back to back, errors long
                 alone                                                          outcome is free                                                before and after them)
C4      low      A second apply written just after the core takes the first is  The row says that a second apply made after ``apply_pending``  :doc:`interface`, Order of requests.
                 rejected, because ``apply_pending`` stays set for a few        has cleared is taken                                           Bench ``apply`` (an apply rejected
                 ``pclk`` cycles. The order table said it is taken                                                                             while pending, C's taken after it
                                                                                                                                               cleared)
C5      low      The plan gave no delay bound from the transfer copy to the     The plan states that the functional SDC bounds every path from :doc:`plan`, Crossings. Sign-off
                 shadow, so the copy might settle after the core sees the       ``pclk`` to ``clk`` by one ``clk`` period                      setup in the functional mode
                 request
C6      low      ``rst_n`` in mid-apply resets the shadow after ``pclk`` has    If ``rst_n`` may have asserted since the apply, software also  :doc:`integration`, Programming and
                 caught the acknowledge. ``apply_pending`` reads 0 with         checks that ``shadow_valid`` reads 1 and otherwise applies     apply
                 ``shadow_valid`` 0, and the next strip meets a                 again
                 ``pix_in_ready`` that stays low
C7      low      With registered read data, "within three ``pclk`` cycles" did  The interface states that a read returns a change when its     :doc:`interface`, Status bits
                 not say which read first returns a change of the core          access phase starts more than three ``pclk`` cycles after it
======= ======== ============================================================== ============================================================== =====================================

These cases were worked through and held: the SRAM read, capture and write within one slot at N = 3, the 14 lines in six SRAMs, mirroring at line ends and at H = 8 and W = 16, stage-enable changes between strips, stalls within a slot, the request and acknowledge handshake under ``rst_n`` alone, scan entry, the SRAM read path, SRAM input hold at the fast corner, the port budgets, pin counts on each edge and the window and sigma fanout.

Speed grade at 1.15 GHz
-----------------------

The plan's section for the 1.15 GHz grade was reviewed against the requirements before its flow was written. Each finding below names the run that tests its fix; the column "State" says whether that run has been made.

======= ======== ============================================================== ============================================================== ============================================ ============================================
Id      Severity Failing case                                                   Fix                                                            Test or run                                  State
======= ======== ============================================================== ============================================================== ============================================ ============================================
G1      medium   The path from ``pix_out_ready`` into ``u_output.store`` reads  The checkpoint is taken after the clock tree stage, port paths The fast grade's clock tree stage, with this closed: run 19's clock tree stage met the
                 about -62 ps at 870 ps; at global placement it reads about +27 included. The path is the first target, and its capture        path and the capture registers' arrival at   checkpoint at -22.1 ps at SS; on its final
                 ps, since its capture registers' early clocking (46.5 ps), the registers are clocked near the mean at SS and FF               SS and FF (run record 15)                    database the east port registers sit 17.6 ps
                 port's 30 ps hold buffer and the ECO split's 13 ps appear only                                                                                                             (SS) and 12.3 ps (FF) after the mean of the
                 later, so a checkpoint at global placement passes it                                                                                                                       clk registers, setup is +4.3 ps at sign-off
                                                                                                                                                                                            and the path is not among the ten worst (run
                                                                                                                                                                                            record 19)
G2      medium   The bench and the power workload take the period from          The fast grade has its own design description with ``clk`` at  ``scripts/check_grades.py`` in CI; the fast  closed: the check runs in CI (run record
                 ``design.json``, so the fast grade would print 265.15 Mpixel/s 0.870 ns; the SDCs, synthesis and the own timing scripts take  grade's sign-off (throughput, power); a      14); the 1.06 GHz clean build on commit
                 against 287.0 and run its power workload 8.4% off its period;  the period from ``CLK_PERIOD_PS``, 943 ps when unset           clean build of the 1.06 GHz grade that       25f1c64 repeated run 13 (run record 17); run
                 editing ``design.json`` or the SDCs in place rebuilds the 1.06                                                                repeats release 1.0's reports                19's sign-off printed 287.4 Mpixel/s and
                 GHz grade                                                                                                                                                                  86.2 mW from the grade's own design
                                                                                                                                                                                            description
G3      high     Same RTL and a locked bench give the same mutants draw and     The fast grade is closed on every other check and carries the  The fast grade's sign-off run, OPEN with the open: run 19's sign-off run ends OPEN with
                 survivors, so the fast grade cannot pass, and the row          mutants row under its own name, ``jxl_rf_fast:mutants:all``;   mutants alone                                the mutants alone, and the row stays in
                 ``jxl_rf:mutants:all`` does not cover ``jxl_rf_fast``          it is not signed off while the row stands                                                                   signoff/pending; of the project's own checks
                                                                                                                                                                                            the LEF footprint still fails (run record
                                                                                                                                                                                            19)
G4      high     An RTL change for the fast grade (one cycle of retiming in     An RTL change for the fast grade is a patch that make applies  The 1.06 GHz grade's clean build and record, closed: no RTL change was made; the 1.06 GHz
                 pass 0) moves the latency slack from 14 to 13 in both grades   to a copy for ``jxl_rf_fast`` alone; a change of pipeline      unchanged                                    clean build on commit 25f1c64 repeated run
                 and fails the 1.06 GHz grade's record check                    depth gets a design review first                                                                            13 (run record 17), and run 19 closed the
                                                                                                                                                                                            fast grade's timing on the frozen RTL
======= ======== ============================================================== ============================================================== ============================================ ============================================
