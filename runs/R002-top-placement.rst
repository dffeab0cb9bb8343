.. ======================================================================
..  R002-top-placement.rst
..  First placement of the top level
.. ======================================================================

R002 Top placement
==================

The top was synthesized with the tile as a black box timed by the placed
tile's Liberty view (R001), floorplanned and placed with the tile's abstract
(commit e86958c, about one minute).

The floorplan gave a die of 261.684 x 298.62 um with channels of 11.988 um,
the widest whole number of sites within the 12 um limit, and a band of
85.86 um between the rows for the eleven macros and the top's logic.
Synthesis counted 16,647 cells with the tiles and macros, 4,552 of them
registers. Placement and repair added about 14,300 buffers, mostly on the
wide buses that cross the die.

Before one setup repair pass was added to placement, the BIST compare into
each program macro's error register missed by -55 to -62 ps. The path runs
from one expected-value register through a buffer tree of up to 13 stages to
all eleven macros and then through a 256-bit compare. With the pass, it met.

================================  ===========
Figure (SS, func, ideal clocks)   Value
================================  ===========
Setup WNS                         +77.1 ps
Setup TNS                         0
Hold WNS at SS                    +52.7 ps
Window bus slack                  +322 ps
Configuration bus slack           +135 ps
Result bus slack                  +266 ps
================================  ===========

The top was placed without scan, so its chains and lockup latches were not
yet part of this run.
