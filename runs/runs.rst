Runs
====

=== ============================== ============ ========= ======= ========= ======== ===== ============ =========================
Run Record                         Stage        WNS (ps)  TNS     Hold (ps) Overflow DRC   Area (um2)   Commit
=== ============================== ============ ========= ======= ========= ======== ===== ============ =========================
01  :doc:`01_trial_synthesis`      synthesis    +68       0       not run   not run  not run 21,277     RTL before 1c15cf0
02  :doc:`02_placement`            placement    -0.02     -0.02   not run   not run  not run 22,995     957067b
=== ============================== ============ ========= ======= ========= ======== ===== ============ =========================

Area includes the six SRAMs (8,427 um2) and, after placement, taps and repair buffers.
