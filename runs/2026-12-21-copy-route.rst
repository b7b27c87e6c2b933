copy-route: router violations at the first buffer stripe
========================================================

The first detailed route of the copy engine left 483 violations (251 metal spacing, 101 end-of-line, 65 EOL
keep-out, 48 corner spacing, 4 shorts), 431 of them on M4 at x = 8.85 to 8.87 um, the pin face of buffer
stripe 0, between signal wires and VDD/VSS. The register file's supply pins on M4 reach to 48 nm from its
edge (0.048 to 8.312 um), and the router had put its M4-M5 vias right into the signal pins, whose centres
lay on M5 tracks for stripe 0 alone (x = 8.892 um = 0.012 + 185 x 0.048); at the other seven stripes the
tracks pass 17 to 30 nm beside the pins and the router enters them from the side.

Two changes tried first left the count as it was: a halo of 2.16 um in place of 1.08 (554 violations), and
moving the read request and return pins from the west end of the north edge to its middle (470). The
congestion map had shown the channel beside stripe 0 crowded, but the cells there (a 40-bit compare and
select of the snoop records, 913 AOI22xp33 among 4,060 cells) were not the cause. Both were taken back.

The floorplan script now moves each register file by whole sites towards its pins until its pin column lies
between 35% and 65% of the way between two M5 tracks. With the pairs of stripes also 0.54 um apart back to
back (a 10 nm gap had left 9 spacing markers on M1-M3 between stripes 1 and 2, 3 and 4, 5 and 6), the
copy engine routes with no violation: WNS +15.0 ps and hold +6.6 ps on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - violations
     - where
   * - first route
     - 483
     - 431 at the pin face of stripe 0
   * - halo 2.16 um
     - 554
     - the same
   * - read request pins moved
     - 470
     - the same
   * - stripe 0 six sites in
     - 9
     - 10 nm gaps between back-to-back stripes
   * - all stripes off the M5 tracks, 0.54 um apart
     - 0
     - -
