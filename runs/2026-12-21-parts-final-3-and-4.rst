parts-final-3 and -4: hold margin for pins wired straight to top pins
=====================================================================

At the top, scan_in of every partition and wr_ready and cmt_ack of the copy engine join a top pin 2 um away, so
the top can put no delay on them, while the partitions' registers were clocked 50 to 88 ps (slow corner) after
the top's own. The partitions now keep a hold margin on these pins: set_input_delay -min -30 ps (scan_in,
wr_ready, cmt_ack) and set_output_delay -min -20 ps (scan_out). A first try with -60 ps and a scan budget of
510 ps failed inside the slice (setup -21.2 ps and hold -20.7 ps on the same scan input paths): chain 5 starts at
a flop behind a bank clock gate in the middle of the slice, whose clock is 60 ps off the mean, and seven hold
buffers of 29 ps each at the slow corner left too little of the setup window.
