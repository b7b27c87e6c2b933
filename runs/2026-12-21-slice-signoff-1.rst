slice-signoff-1: the first whole sign-off of a partition
========================================================

19 checks passed, among them slack (36 items, setup +45.1 ps, hold +4.7 ps), drc, lvs, routing, clocks, sdc,
constrained, exceptions, rtl, equiv and crossings. Failed: electrical (port_buffers: cfg_epoch, cfg_write and
rec_data[47] drive logic straight from the pin), structure (the 14 record bits that the slice does not read need
an [[allow]] entry), record (no row in runs/signoff.csv yet), and bench, coverage, mutants, gatesim, power and ir,
which all stop because the testbench did not build at that time (tb/hpm_top_tb.sv: run_workload missing). The
flow now puts a buffer on every partition input (place.tcl, buffer_inputs), and the hold margin of the partitions
went from 5 to 12 ps for the 4 to 6 ps that flat timing finds worse inside a block.
