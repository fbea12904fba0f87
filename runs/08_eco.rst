ECO stage on the routed database
================================

``flow/eco.tcl`` with the settings of ``flow/config_eco.tcl``, run twice at 8 threads on the routed database of run 07 (commit d0b2fcf). The stage reads the flow SDC and the parasitics that the routing stage extracted from that database, with the rules that sign-off uses. Its figures before any edit equal those of the sign-off run of run 07. Two runs were made. Neither finished its detailed routing, so neither wrote a routed database, a layout or a picture, and sign-off was not run on them. The finish stage still reads the routed database of run 07.

What the stage does
-------------------

The ECO script of run 07, which was never run, removed every signal wire and routed the whole block again, about two hours at this size. This stage moves no cell that it leaves unchanged and routes again only the nets of the cells it changes. As it stood for the first run:

- Setup at SS: each round gives the SLVT twin to the logic cells of the ten worst paths into every endpoint below 5 ps. A twin has the same outline and pins, so its wires stay. Once the logic of a path is all SLVT, its flops take their twin too.
- Slew: the driver of each net over the limit takes the next drive strength of its family, or else its SLVT twin.
- Port buffers: every input port other than a clock whose loads are not all buffers gets a ``BUFx2`` at its pin.
- Hold at FF: a delay cell (``HB1xp67``, RVT) goes ahead of each endpoint below 8 ps whose setup slack is 60 ps or more.
- New and resized cells are legalized with every other cell locked and one site kept clear on each side. The nets of new, resized and moved cells, and of the cells within 0.5 um of them in their row, lose their wires. Global routing then runs incrementally, fill is placed again, and the detailed router runs. Where it stops at a pin without an access point (DRT-1231), the nets of that pin's cell lose their wires and it starts again, up to three attempts.

First run
---------

Report of the stage (``build/jxl_rf/eco/jxl_rf_eco.rpt``), with the flow SDC::

    Before, slow: setup WNS -16.2 ps, TNS -301.9 ps, hold WNS 6.2 ps, TNS 0.0 ps
    Before, fast: setup WNS 234.1 ps, TNS 0.0 ps, hold WNS -2.9 ps, TNS -2.9 ps
    Setup round 1: 198 paths to 38 endpoints below 5.0 ps, 116 cells to SLVT, WNS now -6.2 ps
    Setup round 5: 10 paths to 1 endpoints below 5.0 ps, 1 cells to SLVT, WNS now 5.2 ps
      endpoints: u_pass1.skip_slot/D
    Slew round 1: 41 pins over the limit, 10 drivers changed
    Slew round 2: 6 pins over the limit, 1 drivers changed
    Slew pins over the limit after the rounds: 0
    Port buffer eco_port_0 on test_mode
    Port buffer eco_port_1 on scan_in[7]
    Port buffer eco_port_2 on scan_in[1]
    Hold round 1: 97 endpoints below 8.0 ps, 97 delay cells, WNS now -19.7 ps
    Hold round 4: 1 endpoints below 8.0 ps, 1 delay cells, WNS now 8.0 ps
    After the edits, on the routed parasitics, slow: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 24.8 ps, TNS 0.0 ps
    After the edits, on the routed parasitics, fast: setup WNS 234.1 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps
    Cells to SLVT: 167; cells resized: 11; cells inserted: 108; cells moved, resized or new: 118; cells beside them: 245; nets routed again: 828

Rounds 2 to 4 of setup all worked on ``u_pass1.skip_slot/D``, whose logic was all SLVT by round 4; round 5 gave its flops the SLVT twin. The 105 delay cells went ahead of 76 SI pins, 19 D pins and 10 SE pins. The figures after the edits are estimates: a new net has no parasitics, and a net that lost a load keeps none of its extracted ones. That is also why hold round 1 reads -19.7 ps after its 97 delay cells. They are not sign-off figures.

Routing in the first run:

The detailed router read the design in about 5 minutes and peaked at 39.7 GB, as much as the full routing of run 07.

============ ============================================================ ==================================================
Attempt      Course                                                       Stopped at
============ ============================================================ ==================================================
1            about 16 minutes into its first iteration                    ``u_pass0_window.g_slice[6].g_row[3].g_stored.pixel_q[15]/SE``, DRT-1231
2            3,975 violations after the first iteration, 1,555 after the  ``u_pass0_window.g_slice[3].g_row[1].g_stored.pixel_q[8]/SE``, DRT-1231
             second, 1,508 at 80% of the third (54 minutes)
3            stopped by hand after 32 minutes
============ ============================================================ ==================================================

Two earlier tries of the same edits, without the site kept clear and without the neighbours' nets, stopped at the first of these pins as well. In the routed database of run 07 that pin has an access point, and its neighbours in the row are a flop and fill cells. Both pins are scan-enable pins. The nets routed again include the ``scan_en`` branches that reach them, through the SE pins of resized drivers that are flops, of the 10 delay cells on SE pins and of the flops among the neighbours. The cause is inferred from these two pins and was not traced inside the router.

Not converging, the run was stopped. The nets that it routed again included scan-enable nets, so the stage was changed before a second run: no delay cell on an SE pin (sign-off's shift mode met hold on every SE pin in run 07), flops given their SLVT twin instead of a larger size, no neighbour's net that reaches an SE pin, and the edited database saved before detailed routing.

Second run
----------

The script of commit 2f24b11, on the same database with the same settings::

    Slew round 1: 41 pins over the limit, 10 drivers changed
    Slew round 2: 16 pins over the limit, 1 drivers changed
    Slew pins over the limit after the rounds: 10
    Hold round 1: 97 endpoints below 8.0 ps, 89 delay cells, WNS now -19.7 ps
    Hold round 4: 9 endpoints below 8.0 ps, 1 delay cells, WNS now 4.0 ps
    After the edits, on the routed parasitics, slow: setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 24.8 ps, TNS 0.0 ps
    After the edits, on the routed parasitics, fast: setup WNS 234.1 ps, TNS 0.0 ps, hold WNS 4.0 ps, TNS 0.0 ps
    Nets routed again that reach a scan-enable pin: 0
    Cells to SLVT: 175; cells resized: 3; cells inserted: 98; cells moved, resized or new: 100; cells beside them: 212; nets routed again: 706

Setup went as in the first run. Flops given SLVT alone left 10 pins over the slew limit, and the 8 SE endpoints below 8 ps of hold were left alone. The first routing attempt stopped at the same pin as before, ``u_pass0_window.g_slice[6].g_row[3].g_stored.pixel_q[15]/SE``, 15.6 minutes into detailed routing, although no net that reaches an SE pin had lost its wires. Rerouting the scan-enable tree is therefore not the cause. What else changes around that flop is the fill, which the stage removes and places again, and the set of cell masters, to which the SLVT twins add. The fill is not the cause either: the detailed router, started alone on the edited database that the second run saved, with every fill cell removed (a scratch script, not kept), stopped at the same pin 9 minutes into its first iteration. The masters were not tested. The run was stopped in its second attempt, since that attempt took 54 minutes in the first run and still did not finish.

Own checks and sign-off
-----------------------

Not run on this stage, since neither run wrote a routed database. The figures of run 07 stand. ``make finish`` reads the routed database, not the ECO's.
