top-cts-1: the top's clock tree fails
=====================================

With the partitions' views taken from their placed databases (ideal clocks inside), the top's tree came out
54 levels deep, 1.40 to 1.61 ns of latency, 2.9 ns of slew at clknet_leaf_2_clk and 208 ps of skew; hold
repair added 7,545 buffers and WNS fell to -398 ps. The clock enters at the south edge, west of the copy
engine, and its registers are spread along the 8 um north strip, 200 um away, with only the channels for
buffers. Not fixed yet: the top needs views from the partitions' clock-tree databases, so that their clock
pins carry their own latency, and a planned trunk from the south pin to the north strip.
