Clock trunk: the clock distribution planned from the floorplan
===============================================================

The stock tree was built from a clock pin in the channel west of the copy engine, over the whole die at
once. Its root net crossed the die in 14 to 18 levels of small RVT buffers, and the tree then waited for
the slices, whose own trees were 12 levels deep. Every register of the engine was clocked about 740 ps
after the pin at the slow corner, so the 5% derates took about 74 ps out of every path between two groups
of registers, and hold repair at the fast corner put delay into paths that the slow corner then missed.

Clock report of the layout before this change (make clock-report, run record flat-3):

.. code-block:: text

   group      registers     min    mean     max   skew   ps
   top             7174   697.9   724.2   776.6   78.7    (flat, slow)
   u_copy          7171   538.2   628.8   648.9  110.7
   u_slice0       12784   657.6   759.0   781.7  124.1
   flat           65481   538.2   739.0   785.9  247.7

What changed
------------

- The partitions' trees: SLVT buffers of BUFx6f to BUFx24, and in the slice sink clusters of up to 64
  within 80 um. The slice's tree went from 12 levels and 379 to 391 ps to 9 levels and 252 to 274 ps at the
  tree step, the copy engine's from 254 to 272 ps to 155 to 169 ps. Trials with inverters only (17
  levels, 278 to 290 ps) and with the clock pin at a corner (no change) were not kept.
- The partitions' clock pins moved to the middle of an edge that faces the top's trunk: the slice's south
  edge and the copy engine's north edge. The top's clock pin moved under the middle of the copy engine.
- The top's trunk (flow/clock_trunk.tcl): a root buffer at the pin, a west and an east branch in the
  south strip, each midway between two slices' pins, a north branch over the copy engine, a buffer at
  every partition pin, and two taps in the centre column, one for the column's registers and one for the
  north strip's. The tree builder builds only the taps' trees and the
  trees behind the three clock gates. A rule of twice the width and spacing for the trunk's nets was
  tried and left out: the router wrote its 870 um as taper at the least width.
- Balance: the copy engine's pin buffer and the taps get delay cells until each group is within 8 ps of
  the slices' registers; the clock gates are moved to the tree net that brings their registers to the
  free-running mean. The placement's estimate left the top's taps 40 to 45 ps late once routed, and the
  hold repair at the tree and route stages then added 7,554 hold cells for a skew that was not there. The
  groups are therefore balanced again on the extracted parasitics of the routed database, in the route
  stage and again in the ECO stage, and the top repairs hold only in the ECO stage.

Balance on the routed database of the final layout (commit 9794bf7, route stage's last round and ECO
stage, eco.log):

.. code-block:: text

   clock trunk: routed, u_copy at 440.5 ps, +7.5 ps from the aim
   clock trunk: routed, u_slice0 at 432.9 ps, -0.1 ps from the aim
   clock trunk: routed, u_slice3 at 429.9 ps, -3.1 ps from the aim
   clock trunk: routed, centre at 426.5 ps, -6.5 ps from the aim
   clock trunk: routed, north at 430.6 ps, -2.4 ps from the aim

The route stage's first round found the north strip's tap 90 ps and the centre column's 34 ps late on
the routed wires, and took out delay cells in two rounds.

A review of this structure (design review, R3-01 to R3-11) found the trunk's wide-wire rule unapplied by
the router, the partitions' clock reports taken with the wrong pin driver (10 ps), the copy engine's LVT
tree running 37 ps ahead at the fast corner, and figures of mixed runs in the specification. Those were mended
before the final layout.

Before and after
----------------

Flat timing of the three levels with extracted parasitics (make flat-timing and make clock-report on the
layout of commit 9794bf7, 8 threads; late arrival at the slow corner, early at the fast one).

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - trunk
   * - mean register arrival, flat, slow (ps)
     - 739.0
     - 431.2
   * - mean register arrival, flat, fast (ps)
     - 440.3
     - 294.9
   * - group means, slow: top / copy / slices (ps)
     - 724 / 629 / 748 to 763
     - 428 / 438 / 429 to 432
   * - group means, fast: top / copy / slices (ps)
     - 414 / 369 / 449 to 459
     - 283 / 289 / 296 to 299
   * - derate cost between two groups, 2 x 5% of the mean (ps)
     - 74
     - 43
   * - flat setup slack, slow (ps)
     - -47.8
     - +10.8
   * - flat hold slack, fast (ps)
     - -8.2
     - +10.4
   * - slice, flow's final setup / hold (ps)
     - +21.5 / +10.4
     - +27.9 / +11.5
   * - copy engine, flow's final setup / hold (ps)
     - +0.4 / +7.4
     - +1.1 / +5.1
   * - top, flow's final setup / hold (ps)
     - -23.7 / +5.3
     - +11.2 / +11.4
   * - top's hold cells, delay cells of the clock
     - not counted
     - 3,784, 36

The top's port registers in the north strip hang on one tap; its tree's skew was 6.1 ps at the tree step.
The sign-off figures of port skew, clock slew and slack of the same layout are in the release record.

Not checked here: the trunk at the typical corner, and flat timing of mode shift.
