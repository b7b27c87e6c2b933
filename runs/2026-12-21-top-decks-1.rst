top-decks-1: lvs and drc of the top on the fixed GDS
====================================================

lvs passes (7 items; the partitions are traced to their pins, the memories are black boxes). drc fails on one
rule that stock blocks do not break: V6.S.1-2-3 "Min. spacing between V6: 45 nm", 105 markers from (294.76,
62.55) on, over the copy engine. The block grid that joins the top's M7 straps to the copy engine's M6 pins is
made by add_pdn_connect -grid hpm_copy -layers {M6 M7} without a cut pitch, so its via arrays keep pdngen's
34 nm spacing; the core grid's M6-M7 connection already has -cut_pitch 0.078. The fix (a cut pitch on the block
grid's connection in flow/grid.tcl) is not made yet: it rebuilds the top from its floorplan and needs a new drc
run of 30 minutes (286 windows of 10 um).
