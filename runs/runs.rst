========
Run log
========

One row for each run that decided something. Slacks are at SS (0.63 V,
100 C) with 5% OCV and 30 ps of setup uncertainty, from placement parasitics
and ideal clocks unless the stage says otherwise. From the clock tree on,
clocks are propagated; routed figures are on extracted parasitics, and
sign-off runs give setup at SS and hold at FF.

==========  ========  =====  ===============  ========  ========  ==========  ========  ===========================
run         level     D      stage reached    WNS ps    TNS ps    hold ps     overflow  area
==========  ========  =====  ===============  ========  ========  ==========  ========  ===========================
tile-p1     tile      16     placed           -25.8     not kept  not kept    not run   101.52 um square
tile-p2     tile      16     placed           +15.8     0.0       +5.1        not run   101.52 um, 57.4%
tile-c1     tile      16     clock tree       -62.8     not kept  not kept    not run   5,030 hold buffers
tile-p3     tile      12     placed           +34.1     0.0       +5.1        not run   101.52 um, 56.9%
top-p1      top       16     placed           -64.1     -436.7    -380        0         529.2 x 230.04 um
tile-c2     tile      12     clock tree       +13.1     0.0       +9.9        not run   2,410 hold buffers, 60%
tile-r1     tile      12     routed, GDS      +14.8     0.0       not read    0         0 DRC, 166 mm of wire
tile-s1     tile      12     sign-off         +12.5     0.0       +4.6        0         FAIL: gatesim, mutants
tile-s3     tile      12     sign-off         +12.5     0.0       +4.6        0         SIGNOFF PASS
top-r1      top       12     routed, GDS      -113.6    -723.7    -27.6       0         scripts not kept
top-r3      top       12     routed, GDS      -188.1    not read  -54.5       0         529.2 x 230.04 um
top-s1      top       12     sign-off         -188.1    -1462.0   -34.9       0         FAIL, see the record
top-s2      top       12     sign-off         -188.1    -1462.0   -34.9       0         OPEN, misses all pending
flat-r1     both      12     flat timing      -459.2    -13680.4  -29.4       n/a       func SS setup, FF hold
tile-r2     tile      12     routed, GDS      +3.6      0.0       not read    0         105.84 x 96.12 um, 0 DRC
tile-s4     tile      12     sign-off         +2.4      0.0       +6.7        0         FAIL: bench cases missing
tile-s5     tile      12     sign-off         +2.4      0.0       +6.7        0         SIGNOFF PASS
top-a1      top       12     clock tree       -150.4    not read  +10.0       not run   merged re-arm registers
top-a2      top       12     clock tree       -166.5    not read  -408.8      not run   event fed back across
top-a3      top       12     clock tree       -6145     not read  -408.9      not run   SDC bound lost its pins
top-a4      top       12     clock tree       -215.3    not read  +10.0       not run   core reset from the east
top-a5      top       12     clock tree       -349.6    not read  +9.8        not run   reset select left east
top-a6      top       12     clock tree       -39.6     not read  +9.9        not run   relay reset gate left east
top-a7      top       12     global route     -11.5     not read  +10.0       overflow  546.48 x 219.24 um, 2.49:1
top-a8      top       12     global route     -6.05     not read  +9.7        overflow  two-stage relays, column OR
==========  ========  =====  ===============  ========  ========  ==========  ========  ===========================

The top's runs from top-r1 to top-s2 use the views of tile-r1, and top-a1
on those of tile-r2. The top-a runs are judged on the flow's own timing at
the clock tree (placement parasitics, propagated clocks), after its repair. top-s1 misses setup
at 19 of 3,831 endpoints.

Records: Tile placement (tile-p1 to tile-p3 and tile-c1), Tile clock tree
and routing (tile-c2 to tile-s3), Top placement (top-p1), Top clock tree and
routing (top-p2 to top-s1), RTL freeze, Cell counts and the survivor depth, and Testbench and mutants
(bench-d16, bench-d12, mutants-d16, mutants-d12).
