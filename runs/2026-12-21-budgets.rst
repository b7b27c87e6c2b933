Partition budgets against flat timing, and the copy engine's setup
===================================================================

Before the clock trunk the budgets disagreed with flat timing at the copy engine's far-read and near-write
boundaries (wr_ready 466 against 435 ps, rd_ret_tag 589 against 580), and the copy engine's whole sign-off
run missed setup by 4.4 ps at its write-record and read-return inputs, where its flow had +0.4 ps. With the
trunk every register of the engine is clocked at about the same mean arrival, and the budgets were set
again from flat timing of the routed levels (make flat-timing, scripts/flat_budgets.py), which now fails
when the top's side of a port exceeds its budget.

What was learnt
---------------

The budgets took nine partition passes of the copy engine and the top (about 8 minutes each at 8 threads).
The top's side of a partition port starts at the partition's pin, so it includes the wire that the
partition's output cell drives. Lowering an output budget let the copy engine keep weaker output cells, and
the top's side then grew by the same amount or more: the far read request grew from 504 to 589 ps and the
commit page from 445 to 566 ps between two passes whose only change was 35 to 45 ps less budget.

- The far read request and credit run 150 um up the centre column. They are now constrained with a load
  of 20 fF, the wire, in place of the 5 fF of every other port; their top's side fell from 634 to 544 ps
  (547.5 ps in the final pass).
- The near write and commit outputs sit between their setup budget and the hold margin that the copy
  engine keeps (-40 ps). Without the margin (pass 8) flat timing missed hold by 5 ps at the fast corner on
  these paths, so it stays, and the output budget is 575 ps.
- The far read inputs' top side moved between 510 and 558 ps from pass to pass. Their budget is 575 ps.

The copy engine's ECO aims at 10 ps of setup, since sign-off had timed its inputs up to 4.8 ps under the
flow's own timing. The final pass ends at +1.1 ps in the flow: the ECO's rounds gain too little on the
near-write outputs, whose wires are crowded. Its sign-off slack check on this layout passed at every mode
and corner (--only slack, 23:00).

Final budgets and the top's side
--------------------------------

Flat timing of commit 9794bf7 at the slow corner: setup WNS +10.8 ps, hold WNS +23.2 ps (fast corner:
hold +10.4 ps). Every port's top side lies within its budget; the smallest margin is 38.5 ps (free_valid)
and the smallest flat slack through a partition pin is 79.0 ps (rd_ret_tag). The worst port of each group:

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - budget in / out (ps)
     - top's side, worst in / out (ps)
   * - slice
     - rec_*, cfg_*, rst_n
     - 485 / -
     - 370.7 (cfg_track_en) / -
   * - slice
     - rpt_*
     - 333 / 595
     - 226.0 / 555.3 (rpt_data)
   * - slice
     - sts_*
     - - / 620
     - - / 533.5
   * - copy engine
     - rd_req_*, rd_ret_*
     - 575 / 635
     - 509.7 (rd_ret_tag) / 547.5 (rd_req_addr)
   * - copy engine
     - wr_*, cmt_*
     - 410 / 575
     - 360.5 (cmt_ack) / 529.5 (cmt_far_page)
   * - copy engine
     - snp_*, act_*, free_*
     - 505 / 585
     - 383.5 (snp_page) / 546.5 (free_valid)
   * - copy engine
     - desc_*, cfg_*, sts_*, rst_n
     - 515 / 425
     - 281.0 (cfg_rd_addr) / 264.1 (desc_ready)

The whole table, port by port, is in the integration notes, section Partition budgets, made by
scripts/handoff_budgets.py from the budgets report of the same run.

Not checked: budgets in mode shift (the scan ports keep 470 ps, from the top's scan budget).
