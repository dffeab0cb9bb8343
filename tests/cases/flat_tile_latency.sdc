# ======================================================================
#  flat_tile_latency.sdc
#  Functional constraints with one tile's clock tree slowed
# ======================================================================

source constraints/fpr/func.sdc

# Clock cells of tile 5 at 1.5 times their delay
# This delays the tile's registers by more than the skew limit against
# the top and the other tiles, so the flat skew check must fail.
set_timing_derate -early 1.5 -cell_delay -clock [get_cells u_tile5/*]
set_timing_derate -late  1.5 -cell_delay -clock [get_cells u_tile5/*]
