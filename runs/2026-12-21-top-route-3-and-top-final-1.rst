top-route-3 and top-final-1: what the top's routing repairs were, and what is left
==================================================================================

The routing repairs of top-route-2 added 10,400 cells. The repair's report gave the cause: 8,038 nets into or over
hardened blocks were marked for sharper edges, and 9,093 buffers went into 8,334 nets. The
layout tool cures nets over and into hardened blocks against switching neighbours, which no limit asks for
(a known behaviour of the layout tool at other tops). With those cures off (tools/stage.tcl no_noise_cures, set
for the top only) the routing repair adds 60 buffers. The other 4,361 cells of the route stage are hold
buffers at the top's input ports, see below.

The configuration broadcast (u_regs.slice_wdata to u_slice0/u_slice3 cfg_wdata, -105 ps) is gone from the
failing paths after the register stage beside each slice.

The partitions' clock pins each got a buffer (flow/macro_clock.tcl, balance_block_clocks), fed from the top's
tree net that brings the partition's registers (pin arrival plus the partition's own mean latency from its
final stage) nearest to the top's mean: the copy engine and slices 1 and 2 are within -18 to +6 ps, slices 0 and
3 stay at +63 and +51 ps, since no earlier tree net lies within 150 um of their pins.

What is left is set by the clock's depth: the top's registers are clocked about 830 ps after the clock pin
(partition pins at 360 to 460 ps plus the partitions' own trees of 275 ps (copy) and 407 ps (slice)), and the
port budgets count from a register near the mean, so the 5% early and late derates open about 0.1 x 830 = 83 ps
between a port's reference and the register that takes it, on setup and on hold alike. The top's port paths
therefore need about 80 ps of hold delay at the fast corner (the 4,361 hold buffers), which then costs setup at
the slow corner: w_reg_addr[0] to u_west.edge_addr[0] -60 ps (port, two inverters over 100 ps of wire, three hold
buffers of 175 ps), n_rd_req_ready to u_copy -93 ps, scan_in of the partitions -113 ps (a scan port 2 um from the
partition pin, 450 ps of budget, the partition's own hold delay behind the pin).

.. list-table::
   :header-rows: 1

   * - -
     - top-route-2
     - top-route-3
     - top-final-1 (extracted)
   * - cells
     - 48,490
     - 43,676
     - 43,863
   * - buffers of the route stage's repair_design
     - 9,093
     - 60
     - -
   * - WNS SS
     - -105.5
     - -113.2
     - -88.0
   * - TNS SS
     - -14,253
     - -21,258
     - -8,349
   * - hold
     - -30.6
     - -50.7
     - SS -37.5, FF -26.2
   * - router violations
     - 0
     - 0
     - 0


Not done: a shallower clock (the partitions' trees of 12 levels and the top's of 18 are the lever; each 100 ps of
latency removed gives back about 10 ps on every port path).
