========
Run log
========

One row for each run that decided something. Slacks are at SS (0.63 V,
100 C) with 5% OCV and 30 ps of setup uncertainty, from placement parasitics
and ideal clocks unless the stage says otherwise. Nothing has been routed yet,
so the DRC column is empty.

==========  ========  =====  ===============  ========  ========  ==========  ========  ===========================
run         level     D      stage reached    WNS ps    TNS ps    hold ps     overflow  area
==========  ========  =====  ===============  ========  ========  ==========  ========  ===========================
tile-p1     tile      16     placed           -25.8     not kept  not kept    not run   101.52 um square
tile-p2     tile      16     placed           +15.8     0.0       +5.1        not run   101.52 um, 57.4%
tile-c1     tile      16     clock tree       -62.8     not kept  not kept    not run   5,030 hold buffers
tile-p3     tile      12     placed           +34.1     0.0       +5.1        not run   101.52 um, 56.9%
top-p1      top       16     placed           -64.1     -436.7    -380        0         529.2 x 230.04 um
==========  ========  =====  ===============  ========  ========  ==========  ========  ===========================

Records: Tile placement (tile-p1 to tile-p3 and tile-c1), Top placement
(top-p1), Cell counts and the survivor depth, and Testbench and mutants
(bench-d16, bench-d12, mutants-d16, mutants-d12).
