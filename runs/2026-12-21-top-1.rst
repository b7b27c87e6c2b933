top-1: first top placement
==========================

The die is derived from the partitions' abstracts: four slices of 117.1 x 205.2 um, the copy engine of
147.1 x 65.1 um, channels of 8 um and an 8.1 um strip at the north, 653.0 x 217.6 um (3.0:1). Slices 2 and 3
are mirrored, so that every slice's report and configuration pins face the centre column. North pins: links
0 to 3 over their slices, read request and return over the centre column; south pins: near write and commit
under the copy engine's own pins, scan chains 8 to 47 under the partitions' scan pins; clock, reset, scan enable
and the top's own chains in the channel west of the copy engine; register port on the west edge beside the
strip. WNS +25.3 ps; the trial route is clean, its tightest spot in the north strip over slice 1 (114%).

The first grid left the partitions' supply pins unconnected (the grid analysis found five parts cut off, one per partition).
Block grids now join the top's M6 straps to the slices' M5 pins and the M7 straps to the copy engine's M6
pins, and the M6 straps over the slices' north band (44 um) are taken out with their vias, 1,088 shapes, so
that the top's horizontal buses have M6 there.
