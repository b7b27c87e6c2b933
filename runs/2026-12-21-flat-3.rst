flat-3: flat timing after the new partition budgets
===================================================

Same method as flat-1 (``make flat-timing``), on the final layouts of commit e3d3aaf: slice with M5
straps 2.7 um apart and budgets from the flat run of the final levels (flat-2 in the runs table),
copy engine with eight read-return clock gates, top with port buffers in its south strip. The top's false path from its scan inputs into the partitions' scan
pins is applied through those pins, since they are not path ends once the partitions are flat.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS ps
     - setup TNS ps
     - hold WNS ps
     - worst path
   * - slow (flat-2, clean build)
     - -74.2
     - not kept
     - not kept
     - scan inputs into the copy engine and slice 2
   * - slow (flat-3)
     - -47.8
     - -16996
     - +26.3
     - u_copy/wr_ready into the copy's near-write skid buffer
   * - fast (flat-2, clean build)
     - not kept
     - not kept
     - -45.4
     - s_wr_data, the copy engine's outputs to the south pins
   * - fast (flat-3)
     - +122.7
     - 0
     - -8.2 (TNS -101.2)
     - s_wr_data and s_cmt_far_page at the south pins

Agreement of the budgets with flat timing (``build/flat/budgets.txt``, top side against budget): every
slice port now has its top side within its budget (margins +0.3 ps at sts_rdata to +204 ps at
rst_n) and a positive flat slack (+84.8 ps or more). The copy engine's ports agree except on the south
and far-read sides: wr_ready 466 ps against 435 (flat slack -47.8 ps), cmt_ack 471 against 435
(+2.2), rd_ret_tag 589 against 580 (-25.7), rd_ret_valid, rd_ret_data and rd_req_ready within their
budgets but with flat slack -26 to -38 ps, and on the outputs wr_addr 664 against 525 (-10.2),
cmt_far_page, cmt_near_frame, cmt_req and free_valid over their budgets with positive flat slack. The
script's proposals for the next partition pass are copy engine far-read inputs 590 and outputs 605, near
write and commit inputs 475 and outputs 665, write records 530 and active pages 660; slice 445 in and
620 out. They were not applied in this run.

Clock arrival at the registers (``make clock-report``, slow corner, ps): the top's registers 698 to 777
(mean 724), the slices' 646 to 786 (means 748 to 763), the copy engine's 538 to 649 (mean 629), so the
copy engine is clocked about 95 ps before the top's registers in flat timing, where the top's own
analysis with the copy's timing model put it 22 ps early.
