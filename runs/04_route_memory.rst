Routing, stopped by memory
==========================

``flow/route.tcl`` on run 03's clock-tree database, from commit 7da8774, with 8 threads. The run was killed by the kernel's out-of-memory handler at the start of detailed routing, so no routed database exists yet.

Global route
------------

Global routing within M2 to M7 finished with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              634965        287220           45.23%             0 /  0 /  0
    M3             1088123        349233           32.09%             0 /  0 /  0
    M4              907779        190886           21.03%             0 /  0 /  0
    Total          5217265       1033274           19.80%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 781100 um

Repair with global-route parasitics took setup from -55.9 ps to -0.01 ps and hold from +1.05 ps to +15.0 ps::

        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -55.927 | ... | u_pass0.g_lane\[2\].u_sad.g_patch.magnitude\[178\]/D
     final |       9 |     538 |       60 |      0 |   126 |    +0.0% |   -0.010 | ... | u_pass1.skip_slot/D
     final |       0 |      26 |            0 |    +0.0% |  15.031 |   0.000 | u_pass0_window.g_slice[5].g_row[2].g_stored.pixel_q[4]/D

Failure
-------

::

    Out of memory: Killed process 14584 (openroad.bin) total-vm:33258188kB, anon-rss:32190276kB

The detailed router held 32 GB with 8 threads while a second routing run of 16 GB and a CI rehearsal shared the 48 GB machine. The cause is ours: two routing runs side by side. The fix is to run one detailed route at a time, with 8 threads or fewer, and to give it the machine's memory. Detailed routing, DRC, the GDS and the full sign-off run have not been run on this design yet.
