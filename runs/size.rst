==================================
Cell counts and the survivor depth
==================================

The tile was first synthesized at the planned survivor depth of 16 with the
project flow (``make tile-synth``, ORFS with our synthesis settings, LVT and
SLVT). It came out far above the estimate of 25,000 cells.

======================  =======  ===========  ==========  ==========
netlist                 depth    cells        flip-flops  area um2
======================  =======  ===========  ==========  ==========
tile, project flow      16       46,107       4,638       5,666.2
tile, project flow      12       45,690       4,566       5,616.8
tile, generic yosys     16       31,731       4,638       n/a
tile, generic yosys     12       31,196       n/a         n/a
top's own logic         16       5,584        1,043       n/a
======================  =======  ===========  ==========  ==========

The generic counts come from ``synth -flatten`` in yosys without the flow's
mapping script, and are given only to show the step between the depths. The
flip-flops at depth 12 are counted in the synthesized netlist (``1_2_yosys.v``).

Every depth from 12 to 16 leaves the tile far above 25,000 cells, so the
depth is set to 12, the setting nearest the estimate. It saves 417 cells
a tile and moves the latency from 259 to 255 cycles.

The tile stays about 83% above its estimate, and not by padding. From the
hierarchy of the depth-12 netlist, each engine holds 16 branch-metric units of
582 cells (the estimate allowed about 280), an add-compare-select of 7,433
cells and 3,116 cells of its own. The branch-metric units carry their two
pipeline stages of squares, shifts and biases in flip-flops, and the
add-compare-select computes its six pairwise compares for each state in
parallel and keeps five copies of the path-metric register to split its
fanout, which is what closes the loop at 1,054 ps. A tile of this size needs
a 99.36 um core at 58% instead of the planned 74 um, and the top grows to
529.2 x 230.04 um. The top's own logic is under its estimate of 12,000.

No run has tried an area-driven mapping of the squares yet.
