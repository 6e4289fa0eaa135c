=============
Top placement
=============

top-p1 takes ``mlse_top`` through detailed placement with the tile's views
written from the placed tile (``flow/top/tile_views.tcl``, one session per
corner), timed by ``flow/top/place_timing.tcl`` at SS with placement
parasitics and ideal clocks. The tile views came from the depth-16 tile.

The tile is 101.52 um square rather than 74 um (see the record Cell counts and the survivor depth), so the
outline is 529.2 x 230.04 um (2.3:1) instead of 440 x 176 um. The tiles stand
in columns at x = 57.024, 168.480, 279.936 and 391.392 um, the bottom row at
y = 8.64 um in R0 and the top row at y = 119.88 um in MX, with channels of
9.936 um between columns and 9.72 um between rows. A trial global route had
no overflow (9.6% usage).

==============================  ===========  ==========  ===================================
mode                            worst ps     TNS ps      failing paths
==============================  ===========  ==========  ===================================
func                            -64.1        -436.7      ``sample_sop`` to the slot counter
                                                         (20), slot counter to the feed keep
                                                         and mark registers (5)
flow (test controls free)       -289.7       -1,890.6    ``scan_en`` to every tile's pin
hold, both modes                -380         not kept    ring inputs, before hold repair
==============================  ===========  ==========  ===================================

The placer puts the grid between the two ends and pulls some feed strobe
registers up to 300 um east towards their tiles. A region holding the input
buffer at the west end stopped detailed placement (DPL-0036, the resizer's
buffers join no group), and one at the east end made global placement
diverge (GPL-0305), so both were removed. The ``scan_en`` miss comes from the
tile's view, which asks for ``scan_en`` 889 ps before the edge because the
tile's own ``scan_en`` tree is not repaired before the view is written. The
ring's 400 ps of hold uncertainty will need about 400 ps of delay on every
ring input path.
