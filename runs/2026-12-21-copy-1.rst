copy-1: first full-size placement of the copy engine
====================================================

First synthesis gave 31,086 cells and 6,821 registers, 3,907 um2 of cells and 2,202 um2 of register files,
with the clock missed by 56 ps by the synthesis estimate (gen_slot pending[] to pending[], 18 levels).
The floorplan puts the eight buffer stripes across the middle in pairs that face each other over their
logic (MY west, R0 east, back to back between pairs), each stripe under its 64 bits of rd_ret_data and over
its 64 bits of wr_data; the core is 146 um wide for the 1,475 north pins on M5 and M3.

Placement with scan (8 chains, longest 853) and repair met the clock: WNS +39.9 ps, utilization 74.3%
(66% before scan swap, taps and repair). A trial global route is clean; the crowded places are the channel
between stripes 0 and 1 (pin access of two register files) and the north band at the read request logic.
Equivalence of the placed netlist against the RTL passed (functional mode, 13 s).
