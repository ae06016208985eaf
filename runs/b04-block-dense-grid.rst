.. ============================================================================
.. b04-block-dense-grid.rst : block with the dense strip grid, route failed
.. ============================================================================

=====================================
B04 Block with the Dense Strip Grid
=====================================

B04 was the first block built by make from committed files alone, after
the tile views gained their scan arcs (T05), the top's RTL joined the tile
row chains, the clock tree hung every south leaf directly on its tap, the
design rule repairs took in scan_en, and the grid got bumps over M8 groups.
The grid of B04 had two groups of four M8 pairs in the south strip, one
group of two pairs just above the tile edge, one of three across the tile
middle, and a group of two pairs under every other bump row. Replacing the
grid of B03 by this one on the B03 layout read 2.56% of drop on VDD and
2.28% on VSS, against 19.1% and 17.6%.

The clock tree met its aims. The port registers stood within 13.1 ps of
their mean at SS, and the block's registers arrived at 376.9 ps on average,
close to the tiles' flops::

    cts: slow  3572 port registers, 363.7 to 388.3 ps, -13.1 to +11.4 ps off the mean
    cts: scan_en tree of 437 buffers to 5773 pins

Routing failed. The global router's overflow against the strip's reduced
capacity rose from 59,491 tracks (the B03 grid, same placement flow) to
89,057, and detailed routing stopped after its time with 1,306 violations,
mostly shorts and cut spacing on M6, V6 and M7::

    Violations left: 203 Short on M6, 196 Cut Spacing on V6, 186 DeadEnd, 152 Lef58EolKeepOut on M6,
                     127 Short on M7, ...
      44 at ( 342.82 33.12 ) - ( 343.97 34.56 ): more nets than tracks
      25 at ( 338.50 35.46 ) - ( 339.82 36.20 ): more nets than tracks
    [ERROR RCX-0577] 354 faults of the layout; no parasitics are kept.

Of the 186 markers in the router's report, 135 lie between y = 30 and
40 um, in the pin band under the tiles and the tiles' lowest 5 um, and
most of them under tiles 5 to 11. The group above the tile edge caused
this. The tiles' M5 straps are their supply pins, so that group put a via
stack on every tile strap and gap strap right where the lane nets fan into
the tile pins, and its M6 and M7 pads took the tracks that those nets
need. The two groups inside the strip cost less: 22 markers lie below
y = 30 um.

The run that follows drops the group above the tile edge. Nothing of B04
went to sign-off.
