.. ======================================================================
..  R001-tile-placement.rst
..  First placement of the tile
.. ======================================================================

R001 Tile placement
===================

The first tile run took the RTL through synthesis, the floorplan, the power
grid, the scan swap, global placement and scan stitching (commit a7b788a,
``make tile-place THREADS=4``, about 16 s).

Synthesis counted 15,500 instances, 2,298 flip-flops and 12 clock gates,
against the plan's estimate of 26,000. The 64-to-1 operand selects map to
complex AO and OA cells, which are far denser than the estimate assumed, so
the plan's size was corrected and no logic was added. The die was sized to
50.436 x 100.872 um for 52.05% utilization with the scan netlist, port
buffers and taps. Placement added about 1,000 buffers on the window bits,
each of which feeds 64 selectors, and took utilization to 54.21%.

================================  ===========
Figure (SS, func, ideal clocks)   Value
================================  ===========
Setup WNS                         +76.2 ps
Setup TNS                         0
Hold WNS at FF                    -3.7 ps
Chains                            8, 287-288
================================  ===========

The hold miss ran from ``scan_in[4]`` to an SDFH SI pin, which the cell
checks even with ``scan_en`` low. It was left to hold repair after the clock
tree (R003). The worst setup path ran from ``tile_index`` into a current
value register, and the worst register path from a lane's bank bit copy into
its change register.
