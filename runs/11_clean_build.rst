Clean build of the closure flow
===============================

Commit e49d78e, whose flow, constraints and RTL equal those of the closure commit c482a7c (it adds only ``SIGNOFF_ARGS`` to the Makefile). ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone whose build folder was a link to an empty folder, in one call, started at 18:47. From the clock tree on it had the machine to itself, apart from short reading sessions of one or two threads.

Stages
------

============= ======== ===========================================================================================
Stage         Time (s) Result
============= ======== ===========================================================================================
synth         190      the same netlist as run 10's clean build
floorplan     36       fixed outline, 4,883 taps
pdn           165
global_place  2,246    timing-driven, 8 chains stitched; a ``signoff run --release`` on another database shared the machine
place         318      WNS -3.5 ps, TNS -10.4 ps at SS
cts           3,155    setup WNS +0.1 ps at SS; hold WNS +23.2 ps at SS and +20.0 ps at FF
route         6,550    0 overflow, 0 detailed-route violations; setup +15.2 ps at SS, hold -4.1 ps at SS and +4.6 ps at FF
eco           5,760    17 delay cells, 2 port buffers, 4 resized, 2 to SLVT; routed again from the guides, 0 violations
eco_vt        168      1 driver to SLVT; 18 pins left over the slew limit at FF
finish        90
views         805      every view written and read back
============= ======== ===========================================================================================

Placement, the clock tree and routing repeated run 10's clean build to the tenth of a picosecond, as expected at a fixed thread count. After the ECO's second routing the flow's own extraction gives setup WNS +14.1 ps at SS and hold WNS +7.6 ps at FF.

Slew miss after the ECO
-----------------------

The Vt stage ended with 18 pins over the fast corner's 320 ps slew limit, and sign-off's electrical check failed on the same pins in both modes::

    FAIL  electrical   11 of 13 items passed, 429 s
            fail slew/func/FF: 18 pins over; worst _191880_/A2 0.3289 ns (at most 0.32), _192157_/C 0.3289 ns (at most 0.32)
            fail slew/shift/FF: 18 pins over; worst _191880_/A2 0.3289 ns (at most 0.32), _192157_/C 0.3289 ns (at most 0.32)

All 18 are loads of ``net6529``, a placement-repair buffer net with 111 loads (``place6529``, BUFx10 SLVT) that runs about 25 um up the east side of the core. On the routing stage's wires and extraction the worst of these pins had 237 ps at FF, so the ECO's slew rounds, which judge on those wires, saw no miss there. The ECO then removes every wire and routes the block again, and the new route of this net gave 329 ps. The Vt stage can only give a driver its SLVT twin, and this driver is SLVT already (``No SLVT twin for place6529/Y``).

The cause is that the ECO judges slew on wires that it then throws away. In run 09 the same two stages left no pin over the limit. The fix belongs to the ECO stage: a slew margin in its rounds (the worst pin here rose by about 92 ps, so a margin alone may not be enough), or splitting nets of this fanout before routing, and then a run of the ECO, Vt, finish and sign-off stages (about two and a half hours). The miss stands in ``signoff/pending`` until then.

Own checks
----------

From the same ``make signoff``, on its final database:

- Clock figures, one corner a session: ``clk`` reaches its 11,039 registers at 264.9 to 367.8 ps at SS (mean 291.9, skew 102.9) and 154.6 to 246.3 ps at FF (mean 176.8, skew 91.6); ``apb_pclk`` its 415 at 111.2 to 120.5 ps at SS. The six SRAM clock pins lead the ``clk`` registers' mean by 19.7 to 55.1 ps at SS and 8.9 to 25.5 ps at FF (estimates). The pass 0 pair, 0.7 and 5.6 ps ahead in run 09, now leads by 45.0 and 55.1 ps, and the Gaborish SRAM by the least, 19.7 ps.
- Worst paths: setup at SS from +14.1 ps (``u_control.stage_phase`` to the pass 0 SAD magnitude), hold at FF from +7.6 ps (pass 0 SAD to scan inputs of the Gaborish window); no SRAM on any of the twenty. Line-buffer read paths to the capture registers: 614.5 to 641.2 ps of slack at SS (estimates).
- The exception cover, the floorplan check on the placed database, the scan shift simulation on the final database (8 chains, 11,450 flops), the four-state simulation and the Vt check passed. The latency note was written again unchanged.

Sign-off
--------

The sign-off run took 2,644 s beside the views and the own checks. It wrote its figures to ``runs/signoff.csv`` (``--record``) and ended::

    figures: bench_latency_slack_cycles=14 bench_mpixel_per_s=265.15 synth_cells=1.0953e+05 die_area_um2=42524 core_area_um2=40714 cell_area_um2=15393 wire_length_um=6.1132e+05 power_mw=79.903 period_ns=0.943 setup_slack_ns=0.014119 hold_slack_ns=0.00758 timed_endpoints=58538 exceptions=19 excepted_endpoints=23685 max_delays_ns=10.943
    SIGNOFF FAIL jxl_rf (not signed off): 26 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical failed on the slew miss above, which was not yet listed when the run started. Everything else passed except the listed mutants (25 of 30, the same five survivors). That includes setup +14.1 ps at SS, hold +7.6 ps at FF, DRC, LVS, the die-area goal at 42,524 um2, IR drop at 0.73% on VDD and 0.90% on VSS, and power at 79.9 mW. ``make signoff`` therefore stopped with an error after the own checks had ended. The own checks all passed:

- the scan shift simulation: 8 chains, 11,450 flops;
- the four-state simulation;
- the SLVT share: 0.7% of the final cells;
- the floorplan check;
- the latency note: rewritten unchanged, with 14 cycles of slack.

Release run
-----------

``signoff run --release`` was not run on this database, since it fails sign-off. ``--release`` together with ``--record`` is refused (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so a release run has to follow the run that renews the record.

Earlier in the same session the release bars were tried on run 09's final database with commit e49d78e (``--release -j 6``, 3,298 s, sharing the machine with this build). It ended ``SIGNOFF FAIL jxl_rf (not signed off): 28 passed; failed: mutants``. At a release the mutants' bar is 85%, against the 83.3% measured (25 of 30). Release 1.0 is not made.
