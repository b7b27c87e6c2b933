top-signoff-1: the first whole sign-off of the top
==================================================

Failed items and figures: slack setup/func/SS -101 ps (w_reg_wdata[14] to u_west.edge_wdata[14], 681 of 16,114
endpoints, 14.39 ns in all), hold/func/FF and hold/shift/FF -24.3 ps (scan_in[34] to u_slice3/scan_in[2], 14
endpoints); electrical slew 0.398 ns at 8 pins (u_copy/cmt_far_page[8]) and port_buffers (707 ports reach a
partition pin or the rst_n gates with no buffer: the pass-through nets are kept free of cells); clocks port_skew
45.3 ps against 41.65 (u_launch.active_seen); ir drop/VSS 2.758% against 2.25% (no bump sources in the
configuration yet); gatesim test=resets seed 2 (63 near writes where 64 were expected, on the synthesized
netlist too); lvs: u_slice2 and u_slice3 not at their places in the GDS.

The LVS fault was the GDS merge: KLayout's DEF reader turns a flipped block (FN) about its placement point and
does not move it back into its box, so slices 2 and 3 lay 116.5 um west of their places, over the centre
column. The partitions have only N placements, so their runs were not touched. flow/gds_merge.py now moves each
block instance so that its box starts at the DEF's point and checks it against the DEF's components; it also
writes the GDS without time stamps, so that a rebuild of the same layout gives the same file. The run was
stopped, and lvs and drc were run again on the fixed GDS.
