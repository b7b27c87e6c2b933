Sizing: sketch depth at the first synthesis
===========================================

The first full synthesis of every level at the default depth of 4 (synthesis at the slow corner,
registers kept, 07:36 to 07:43) counted:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
   * - ``hpm_slice`` (each of 4)
     - 71,825
     - 11,760
   * - ``hpm_copy``
     - 31,086
     - 6,821
   * - ``hpm_top`` (own logic)
     - 26,492
     - 6,643
   * - engine
     - 344,878
     -

The slice's issue stage then missed the clock by 318 ps, which made synthesis relax the whole
clock, so that first count carried extra gates. Once the issue stage was pipelined, the same flow gave
67,151 cells per slice, 31,119 for the copy engine and 27,471 for the top: 327,194 in all.

Trial syntheses of the slice alone at the other depths, without the flow's policy of keeping every
register (which adds about 4% at depth 4), gave 41,443 cells at depth 2, 53,029 at depth 3, 64,459 at
depth 4 and 75,985 at depth 5. Scaled by that 4% and added to the copy engine and the top:

.. list-table::
   :header-rows: 1

   * - depth
     - engine cells
     - from 320,000
     - macros
   * - 3
     - about 279,800
     - -40,200
     - 106
   * - 4
     - 327,194 (measured)
     - +7,194
     - 138
   * - 5
     - about 375,100
     - +55,100
     - 170

At the first synthesis the margins were closer (depth 4 at +24,900, depth 3 at about -26,100 by the same
scaling), and depth 4 was still the nearer. ``SKETCH_ROWS`` stays at 4, which also gives the 138 macros
that the specification counts.
