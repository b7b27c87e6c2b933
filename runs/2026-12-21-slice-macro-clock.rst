slice-macro-clock: register files clocked ahead of the lane registers
=====================================================================

The tree builder had put the 64 register-file clock pins on the tail of the tree (rclk up to 430 ps against
364 to 384 ps at the registers), so every write input needed its 50 ps of hold from delay cells: 5,849 hold
buffers at the tree. flow/macro_clock.tcl now takes the macros' clock pins off the clock net while the tree is
built, and then feeds each register file from a BUFx6f of its own beside its pins, hung on the tree net (within
40 um) whose arrival plus the buffer is nearest to the registers' mean less 50 ps, chosen twice (the second time
with each buffer's delay as timed).

The first try joined the macro pins straight to the tree nets: each register file loads 50 fF on its two clock
pins (Liberty 0.025 pF each), several macros chose one net, and the registers behind those nets came 450 ps late
(WNS -399 ps before repair, -106 after). With a buffer per macro the registers' tree is untouched.

.. list-table::
   :header-rows: 1

   * - -
     - before
     - after
   * - register-file clock pins (SS)
     - up to 430 ps, registers 364 to 384
     - 333 to 436 ps, registers 390 to 405 (aim 352)
   * - hold buffers at the tree
     - 5,849
     - 2,572
   * - cells after the tree
     - 80,586
     - 76,935
   * - WNS after the tree
     - +5.3 ps
     - +29.0 ps
   * - routed cells
     - 82,047
     - 77,942


The spread of 333 to 436 ps comes from the few tree nets within reach of the stacks at the middle of the slice;
a third choice moved 8 more buffers with little gain, so two are kept.
