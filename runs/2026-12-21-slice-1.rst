slice-1: first full-size placement of a slice
=============================================

First synthesis: 71,825 cells, 11,760 registers, 8,138 um2 of cells; the estimate missed the clock by 318 ps
(so synthesis relaxed the whole clock) on the issue logic: epoch_s3 to bank_blocked[3] and u_issue.slot_index to u_issue.slot_valid,
27 levels each. 7,040 of the registers sit in the 32 bank units, so the lane logic beside the banks is about
60% of the slice. The banks of a stack therefore stand 16 um apart over the full height of the slice
(204 um core), which leaves the lane logic room beside and between them; the four row groups are 29 um wide
and their channels 12 um.

Placement with scan (8 chains, longest 1,470) and repair: WNS -1.1 ps, TNS -2.1 ps, all on
u_issue.slot_valid[*] (36 cells deep, all SLVT); SLVT 28.7% of cells. The trial global route passes with 12.7%
of the die over easy fill, mostly in the north band (issue logic) and between the third and fourth bank
levels at the middle of the slice, where the rows' results meet.
