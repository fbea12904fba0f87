CI within 20 minutes
====================

A rehearsal of CI on commit 9272835, which gives ``make test`` a global placement of its own without the two timing-driven passes (``make ci-global-place``, into ``build/jxl_rf/ci_global_place/``). ``.ci/run`` ran on a fresh clone under ``env -i``, with an empty HOME, the shell's PATH and the kit variables, from 20:26:46 to 20:45:47 UTC. It passed in 1,141 s. Nothing else ran on the machine meanwhile.

The clone had no lock folder beside it, so the lock check gave N/A, as it does in CI.

Where the time goes
-------------------

From the lines that ``make test`` prints, against the rehearsal of run record 10 (commit f8ffae9, which shared the machine with a clean build's clock-tree stage, so its times are upper bounds):

================================================================ ================ ================
Step                                                             Before, run 10   This run
================================================================ ================ ================
grade check (``scripts/check_grades.py``)                        not in CI        2
RTL checks (lock, design, bench, coverage, mutants), 6 jobs      274              331
synth                                                            198              242
floorplan                                                        44               48
pdn                                                              172              239
global placement, 8 threads                                      1,850 (timing-   308 (no timing-
                                                                 driven)          driven passes)
the RTL checks beside synth to global placement                  2,265            838
``signoff run --early`` on the global-placement database         138              213
floorplan check                                                  43               78
fanout and Vt checks                                             6                8
whole ``.ci/run``                                                2,452            1,141
================================================================ ================ ================

The last CI run before this change took 2,872 s. The global placement without its timing-driven passes took 308 s against 1,850 s, and the whole run fell from about 41 minutes to 19.

Synthesis, pdn, the early run and the floorplan check took 10 to 80% longer than in run 10 while the RTL checks ran beside them on six cores; the cause was not looked into further. CI keeps every check: the RTL checks, the flow through global placement with the chains stitched, ``signoff run --early`` on the database that CI placed, the floorplan check and the fanout and SLVT checks.

What CI's placement does not give
---------------------------------

Without the timing-driven passes, global placement makes no repairs, so the CI database holds no repair buffers and is placed for wire length and routability only. Its SLVT share read 0.0% (109,682 cells, all LVT), and its own timing report reads -66,287.8 ps at SS, since nets such as ``scan_en`` stay unbuffered. No check that CI runs judges slack; the build's own ``global-place`` stage keeps the timing-driven passes.
