The 1.15 GHz grade through the clock tree
=========================================

The first runs of the fast grade (``GRADE=fast``, ``clk`` at 870 ps), from synthesis to the clock tree stage, to take the plan's checkpoint: after the clock tree stage, with propagated clocks and hold buffers in, setup at SS within 5% of the period (-43 ps), port paths included.

The runs were made in a scratch clone with 6 threads, beside the clean build of the 1.06 GHz grade at 8 threads, and are exploration runs: their figures are not those of a clean build. Each was killed first under memory pressure (``oom_score_adj`` 1000).

- Run 15a: ``make cts GRADE=fast THREADS=6`` on commit 79a9fe2, from synthesis.
- Run 15b: the clock tree stage alone (``openroad flow/cts.tcl``) on run 15a's placed database, on commit c4c05e0, with the port register step for the west pixel inputs and useful skew at inner endpoints. A run on commit f6b688c with the first of the two alone was stopped after 24 minutes to make room for it.

Synthesis to placement (run 15a)
--------------------------------

============= ======== ==============================================================================
Stage         Time (s) Result
============= ======== ==============================================================================
synth         219      the netlist of run 13, byte for byte (``cmp``): the ABC script sets no delay target
floorplan     48       the floorplan of run 13
pdn           210
global_place  2,298    -244.9 ps WNS, -18,057.9 ps TNS at SS (run 13 at 943 ps: -152.9 ps, -8,455.4 ps)
place         581      -10.3 ps WNS, -37.1 ps TNS at SS; 899 of 113,267 cells SLVT (0.8%)
============= ======== ==============================================================================

Global placement ran with ``gpl_time_scan_enable 0``, meant to leave ``scan_en`` untimed. It did not: ``unset_input_delay`` without ``-clock`` removes no delay set against a clock, so ``scan_en`` stayed timed in runs 15a and 15b (found later, run record 16; commit e12e2fa names the clock). The reason for the setting: a scratch placement of run 13's pdn database, stopped at the first timing-driven pass's overflow (0.634) and repaired as that pass repairs, read -1,247 ps at SS on ``scan_en`` into the SE pins and -117 ps on the worst functional path. The placer's own line still read ``GPL-0106 Timing-driven: worst slack -5e-09`` in both passes, as in run 13. OpenROAD prints that figure in its shortest form, so it is exactly -5.000 ns. The timer's worst slack at that point is -1,247 ps, so the printed figure is not the timer's worst slack. Which path the placer weighs there was not found in this run; run record 16 finds it: the eight APB inputs that load no cell.

Clock tree, run 15a
-------------------

The stage took 4,383 s at 6 threads. The port register step named ``pix_out_ready`` alone: 146 capture registers of paths under 30 ps of slack, on 8 leaf nets, went from 300.2 to 316.6 ps at SS to 14.0 to 26.0 ps past the mean of all ``clk`` registers (302.6 ps), with 7 BUFx4f; at FF they sit 10.6 to 18.1 ps past the mean (181.3 ps).

Setup repair left -50.1 ps at SS on 22 endpoints; hold repair then put in 10,155 buffers (run 13: 4,422), 3.2% of the area, to +20.0 ps at FF. The stage's report reads:

::

    slow: setup WNS -50.1 ps, TNS -387.5 ps, hold WNS 25.7 ps, TNS 0.0 ps
    fast: setup WNS 133.6 ps, TNS 0.0 ps, hold WNS 20.0 ps, TNS 0.0 ps
    clk mean register arrival: slow 302.9 ps, fast 181.3 ps

A separate timing session on the saved database, with the flow SDC and placement parasitics, read -44.9 ps at SS and +15.5 ps hold at FF. The 5 ps between the two readings were not traced. Either way the checkpoint of -43 ps is missed.

The SLVT share is 1,804 of 124,356 cells (1.5%); run 13's clock tree database had 609 of 121,845 (0.5%).

Worst setup endpoints at SS in that session:

=============================== ========== ====================================================================
Endpoint                        Slack (ps) Path
=============================== ========== ====================================================================
``u_input.bank_used[0]/D``      -44.9      from ``pix_in_valid``, all SLVT; capture clocked 12 ps ahead of the mean
``u_input.ready_q/D``           -44.1      from ``pix_in_valid``
``u_pass1.skip_slot/D``         -41.3      from ``u_cfg_cdc.shadow[177]``, launched at 340.5 ps, captured at 256.7 ps
``u_control.room_q/D``          -41.0      from ``pix_in_valid``
``u_input.bank_used[2]/D``      -27.4
``u_input.bank_used[1]/D``      -23.4
``u_pass0.skip_slot/D``         -19.8
``u_pass2.skip_slot/D``         -14.4
=============================== ========== ====================================================================

The path from ``pix_out_ready`` into the output stage now has +22.0 ps (``u_output.pix_out_data[0]``) and the store +23.2 ps at 870 ps. Before the tree, at 943 ps in run 13, the same path read +26.3 ps on run 13's clock tree database.

Two causes remain:

- The west pixel inputs: their capture registers in ``u_input`` and ``u_control`` are clocked ahead of the mean, as the output stage's were. ``flow/grade_fast_late.tcl`` now names ``pix_in_valid``, ``pix_in_last``, ``pix_in_data`` and ``pix_in_sigma`` to the port register step.
- Inner paths from the configuration shadow: ``u_cfg_cdc.shadow`` is clocked at the late end of the tree (340.5 ps at SS, the source of the 276.9 ps setup skew in the stage's report), and the ``skip_slot`` registers that its deep paths reach are clocked early. The clock tree stage now gives useful skew at inner endpoints (``inner_skew_*`` in ``flow/config_late.tcl``): the capture registers of the 200 worst failing endpoints before repair whose outgoing paths keep 30 ps more slack than the miss get a clock buffer of their own. Tried on run 15a's saved database in a timing session, it moved 15 registers on 10 leaf nets by 18 to 23 ps at SS, and the worst setup slack went from -44.9 to -30.3 ps (``u_input.bank_used[0]``), with ``u_pass1.skip_slot`` at -27.1 ps.

Scan hops
---------

``scripts/scan_hops.py`` on run 13's final database counted 11,442 hops and 9,417 cells on them (9,401 BUFx2 RVT). 11,417 hops are 20 um long or less, and none is longer than 101 um, so the chains are already ordered by placement and their hold cells do not come from hop length. The hold paths of 200 to 530 um in run 13's worst-path report join flops that lie within 101 um of each other, so that length is in the wires of their hold cells.

A timing session at FF on the same database (clock arrival of each flop, ``clk`` chains, 11,030 hops) gave the skew from the launching to the capturing flop:

============ ====== ======================== =====================
Cells on hop Hops   Median skew (ps)         10% to 90% (ps)
============ ====== ======================== =====================
0            4,281  0.0                      -4.2 to +0.6
1            5,502  0.0                      -2.9 to +1.8
2            633    +1.5                     -5.5 to +13.0
3            305    +7.3                     -1.1 to +24.1
4 or more    309    +28.8                    +13.3 to +40.2
============ ====== ======================== =====================

The single cells on 5,502 hops of no skew come from the hold margin of the repair (20 ps at the clock tree, 15 ps at routing), not from the order. The hops whose capture flop is clocked more than 10 ps after the launching one are 556, with 1,876 cells. An order that follows the clock arrival within each column could remove most of those; it is not written yet.

Run 15b
-------

Run 15b's setup repair ended at -25.7 ps WNS and -82.5 ps endpoint TNS at SS on 6 endpoints, the worst at ``u_pass1.skip_slot/D`` (its log, before hold repair; run 15a's repair had ended at -50.1 ps on 22 endpoints). Its hold repair was still running at 01:49 UTC, when this record was last written, so the checkpoint figure after hold buffers, which the plan asks for, is not measured, and the checkpoint is not recorded as met. The clean build of the 1.06 GHz grade was in its ECO stage beside it.

The ECO split step
------------------

The fast grade's ECO leaves out a split whose driver has an input net under 30 ps of setup slack at SS, taken at that net's driver (``eco_split_input_slack``). Tried alone on run 13's routed database at 943 ps, it left out the split of ``place6529`` that cost release 1.0 13 ps: its input net ``_027480_`` reads +23.2 ps. A first version took the slack at the copied driver's own input, which covers only the paths through that driver, and would have split it. The step has not run inside a fast-grade ECO yet.
