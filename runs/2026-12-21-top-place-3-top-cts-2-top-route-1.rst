top-place-3, top-cts-2, top-route-1: the top's clock tree and routes
====================================================================

Abstracts written from the partitions' clock-tree databases carry their clock latency (the slice's clock pin
to its registers, 348 to 441 ps), which the top's placement, with an ideal clock, counts as data delay:
WNS fell from +30 to -117 ps. The top is now placed with abstracts from the partitions' placements (ideal
clocks on both sides) and builds its tree and routes with views from the partitions' routed databases
(build/NAME/abstract and build/NAME/views).

The first views also showed a fault of the scan stitching: scan_out was wired straight to the last flop's
output, which also drives functional logic, so the port's load sat on a functional net, and the model gave
the copy engine's wr_data[409] 590 ps where its own timing had 199 ps. Each chain now ends in a buffer of
its own.

Behind the top's tree (301 buffers, latency 406 to 838 ps: the partitions' clock pins are reached about
400 ps before the top's registers, as their own trees are that deep), WNS was -94.7 ps on the copy engine's
rd_req_ready and the slices' scan_in, whose partition budgets assumed less top wire than the top has: the
read request and return pins are 150 um from the north pins (100 ps with repeaters), and the scan ports
have the top's 450 ps. The copy engine's north budget went from 425 to 475 ps, its south budget from 385
to 355 ps (its pins sit right over the top's), and the partitions' scan ports got 470 ps. Behind the tree
the top then had WNS -44.0 ps and hold -16.3 ps.

The top routes with no violation, but its timing on global-route parasitics is -239.7 ps on s_wr_data and
s_cmt_* outputs, where the route stage added 9,200 cells (hold at the output ports at the fast corner and
setup at the slow one pull against each other there). Not yet understood; the top's last stage in the
Makefile stays the placement.
