# Vt recovery and supplies
# ABC sees both flavours at the same area and maps about 30% of the cells to
# SLVT. Cells on paths with positive slack go back to LVT, footprint for
# footprint, so that SLVT stays under a quarter of the cells.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -recover_power 100 -match_cell_footprint
global_connect
