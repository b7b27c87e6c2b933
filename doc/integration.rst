=================
Integration notes
=================

Cleat-HPM is delivered as one hard macro, ``hpm_top``, of about 648 x 218 um.
It sits between the CXL link layers to the north and the DDR5 controllers to
the south, with the register master to the west. The ports and their
behaviour are specified in the Cleat-HPM interface specification, and the
design in the Cleat-HPM specification.

Pins
====

.. list-table:: Pin sides and order
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - ports, west to east or north to south
     - layers
   * - north
     - ``n_rec0_data[0]`` to ``[95]`` over slice 0, ``n_rec1_data`` over
       slice 1, then ``n_rd_req_*``, ``n_rd_ret_*`` and ``n_rd_ret_credit``
       over the center column, then ``n_rec2_data`` over slice 2 and
       ``n_rec3_data`` over slice 3. Bits are in ascending order.
     - M5, M7
   * - south
     - ``scan_in`` and ``scan_out`` of chains 8 to 15 under slice 0 and 16
       to 23 under slice 1. In the channel west of the copy engine, the
       top's own chains 0 to 7, ``scan_en``, ``rst_n`` and ``clk``. Under the
       copy engine, ``s_wr_*`` and ``s_cmt_*`` in the controllers' order,
       each stripe of ``s_wr_data`` under its buffer macro, and chains 40 to
       47. Chains 24 to 31 under slice 2 and 32 to 39 under slice 3.
     - M3, M5, M7
   * - west
     - ``w_reg_*`` in the 40 um below the north-west corner
     - M4, M6
   * - east
     - none
     -

The north pins follow the order of the link layers' ports, and their wires run
straight down without crossing. The south pins of the near write and commit
follow the controllers' port order and sit directly under the copy engine's
own pins. The abstract view gives every pin's exact position.

Clock and reset
===============

``clk`` is the memory controller's clock, half the 2.4 GHz DRAM clock. The link
layers' record, read request and return ports and the controllers' write and
commit ports must be timed on the same clock, with the port budgets of the
Cleat-HPM specification, section Timing. The budgets count from the mean
clock arrival at the engine's port registers, and the Liberty view gives the
clock insertion delay to them.

``rst_n`` is asynchronous at the pin and is synchronized inside. It may be
asserted and released at any time, independently of the link layers and the
controllers, provided that ``clk`` runs and the pin stays low for the minimum
time of the interface specification, section Reset. The engine's valid,
request, acknowledge and credit outputs fall as soon as the pin falls. The
top leaves reset in the fourth cycle after the pin rises and the partitions
in the fifth.

In mode ``shift`` ``scan_en`` is 1 and ``clk`` runs at 100 MHz. The 48 chains
hold at most 2,000 flops each.

Power
=====

M8 and M9 carry power only. The macro's M9 straps are fed at bump points 40
um apart in both directions for each rail, with the ground points offset by
half a pitch from the supply points. The static IR drop limit of 3% of the
supply holds for the macro, top and partitions together, at those feed
points.

Link credits
============

The link layer may send a read return only while it holds a credit. Its
credit counter must be cleared by the engine's ``rst_n``, including an engine
reset that does not reset the link, and must not keep credits across it. The
engine then grants its initial credits as pulses on ``n_rd_ret_credit`` and
afterwards one pulse for each return, as the interface specification, section
Far read return, gives them.

The link must not deliver a read issued before an engine reset later than the
drain time after the reset, 4,096 cycles by default. A return that arrives in
the drain window is dropped and credited.

Controllers
===========

The controllers must:

- accept near writes and commit requests on a valid and ready port and a
  four-phase handshake, as the interface specification states,
- order a remap commit after every near write accepted before the commit
  request,
- apply a remap from the first cycle of its request and route every later
  write of the far page to the near frame,
- take a commit request or near write that an engine reset withdraws as
  possibly applied.

Software after an engine reset
==============================

After an engine reset every register holds its reset value, the free-frame
queue is empty and no migration is in progress. ``CTRL`` resets with tracking
and launching enabled, and the slices count records with the reset seeds from
cycle 3 after the reset. Software must:

1. write 0 to ``CTRL``, so that seeds can be changed without moving counters,
2. read the controller's remap table and rebuild the list of free near
   frames from it, because a withdrawn commit may have been applied,
3. write the seeds, threshold, epoch length, time shift, pass limit and drain
   time it uses,
4. push the free frames through ``FREE_LO`` and ``FREE_PUSH``, at most 248,
5. write 0x3 to ``CTRL`` to enable tracking and launching.

The engine issues no far read until the drain time has passed.
``DRAIN_CYCLES`` may be shortened only when no far read issued before the
reset can still return.

Hand-off views
==============

.. list-table:: Views
   :header-rows: 1

   * - view
     - content
   * - GDS
     - flat layout of the top with the partitions merged
   * - LEF
     - abstract of the top with its pins and obstructions
   * - Liberty
     - timing views at the slow, typical and fast corners
   * - netlist
     - routed netlist of each level
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints of modes ``func`` and ``shift``

The views and the partition budgets are built by the repository's make
targets from a clean checkout with the installed tools.
