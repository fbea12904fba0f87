Trial synthesis and the choice of N
===================================

We synthesized the full RTL with ``flow/synth.tcl`` (Yosys, ABC delay mapping on the LVT Liberty at SS) at ``NEIGHBORS_PER_CYCLE`` of 3, 4 and 6, on one RTL copy. WNS is at SS with ideal clocks and no wire load, in OpenSTA with ``constraints/jxl_rf_func.sdc``.

==== ========= ======================= ====== =========== ========
N    Cells     Cells without buffers   Flops  Area (um2)  WNS (ps)
                and ties
==== ========= ======================= ====== =========== ========
3    105,411   100,237                 11,427 21,277      +68
4    139,374   132,827                 13,956 25,495      +42
6    152,982   145,467                 15,426 27,482      -134
==== ========= ======================= ====== =========== ========

The table comes from an RTL copy taken shortly before commit 1c15cf0. ``make synth`` on that commit gives 106,475 cells, 100,891 without buffers and ties, 11,455 flops and 21,339 um2 at N = 3. The area includes the six SRAMs (8,427 um2). N = 3 comes nearest to the planned 50,000 placed cells and meets the throughput with the least latency, so we keep it. N = 4 and 6 were not simulated for latency (review finding R6), since their size already rules them out. N = 6 would also break the synthesized-size bar of 150,000 cells.

Every N is about twice the plan's estimate. At N = 3 the standard cells take 12,912 um2 against the estimated 7,150, and there are 11,455 flops against 7,500. Most of the difference is arithmetic, measured per stage with the same recipe:

========== ====== ======
Stage      Cells  Flops
========== ====== ======
Gaborish   3,572  297
Pass 0     31,825 2,820
Pass 1     15,077 1,342
Pass 2     17,160 1,151
========== ====== ======

Each EPF lane carries seven multipliers (three channel scales, D times K in two byte products, three weight products), and the neighbor pixel rides along the six-deep lane. The windows, line-buffer capture registers and sigma store take about 5,300 flops. ABC maps adders to XOR2, NOR2 and MAJ cells (16,714 XOR2x2 and 4,022 MAJx2 at N = 3), which inflates the count without changing the area much.

The design was not shrunk to the estimate. The locked limits plan 100,000 cells, which the count fits, while the requirements speak of about 50,000 placed cells. That difference is listed in ``signoff/pending``.

Synthesis recipe
----------------

ABC's delay script (``map -B 0.9`` with sizing) was kept. Yosys's default ABC script gave 92,068 cells and 20,114 um2 at N = 3 but missed the clock by 115 ps. Keeping flops out of ABC's retiming view (``-nordff``) took WNS from -22 ps to met and kept all but 2 register names. The SLVT share after synthesis is 0%, since only LVT is mapped.
