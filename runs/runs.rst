Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS) unless a corner is named; hold is at the fast corner (FF) where the row says so. A record of each run, with its cause and fix, is in the files of this folder named after the run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area
   * - 2026-12-21 copy-1
     - hpm_copy
     - placement
     - +39.9
     - 0
     - not timed (ideal clock)
     - global route: 0 after 3 extra rounds; 10% of die above 100% of easy fill
     - not routed
     - 147.1 x 65.1, 74.3%
   * - 2026-12-21 slice-1
     - hpm_slice
     - placement
     - -1.1
     - -2.1
     - not timed
     - global route clean; 12.7% of die above 100%, tightest 137%
     - not routed
     - 117.1 x 205.2, 73.4%
   * - 2026-12-21 top-1
     - hpm_top
     - placement
     - +25.3
     - 0
     - not timed
     - global route clean; 0.8% of die above 100%
     - not routed
     - 653.0 x 217.6
   * - 2026-12-21 top-2
     - hpm_top
     - floorplan check
     - -
     - -
     - -
     - -
     - -
     - channels 8.03 to 8.08 um: FAIL
   * - 2026-12-21 eq-1
     - hpm_slice
     - equivalence
     - -
     - -
     - -
     - -
     - -
     - NOT-EQUIVALENT (stale layout)
   * - 2026-12-21 copy-route-1
     - hpm_copy
     - detailed route
     - +10.1 (global route RC)
     - 0
     - +5.3 (fast, after repair)
     - 0 after 3 rounds
     - 483
     - 147.1 x 65.1, 78.0%
   * - 2026-12-21 copy-route-2
     - hpm_copy
     - detailed route (stripes off the M5 tracks)
     - +15.0
     - 0
     - +6.6
     - 2 tracks before the last round
     - 0
     - 147.1 x 65.1, 77.7%
   * - 2026-12-21 slice-route-1
     - hpm_slice
     - detailed route
     - +12.0
     - 0
     - +8.0
     - 1 track before the last round
     - 0
     - 116.5 x 205.2, 74.3%
   * - 2026-12-21 top-cts-1
     - hpm_top
     - clock tree
     - -398.3
     - -376,382
     - -150.8
     - -
     - -
     - tree latency 1.40 to 1.61 ns, 54 levels: FAIL
   * - 2026-12-21 copy-route-3
     - hpm_copy
     - detailed route
     - -79.4
     - -5,613
     - +4.0
     - 2 tracks before the last round
     - 0
     - 147.1 x 65.1, 79.3%
   * - 2026-12-21 copy-route-4
     - hpm_copy
     - detailed route (30 ps setup margin after the tree)
     - +16.1
     - 0
     - +5.1
     - -
     - 0
     - 147.1 x 65.1, 79.5%
   * - 2026-12-21 top-place-3
     - hpm_top
     - placement with abstracts from the partitions' clock trees
     - -117.4
     - -287
     - -
     - -
     - -
     - taken back
   * - 2026-12-21 top-cts-2
     - hpm_top
     - clock tree, abstracts from placements, views from routes
     - -44.0
     - -406
     - -16.3
     - -
     - -
     - tree 406 to 838 ps
   * - 2026-12-21 top-route-1
     - hpm_top
     - detailed route
     - -239.7
     - -7,548
     - -10.7
     - -
     - 0
     - 647.8 x 217.6
   * - 2026-12-21 top-route-2
     - hpm_top
     - detailed route, short pass-through nets without repair cells
     - -105.5
     - -14,253
     - -30.6
     - -
     - 0
     - 647.8 x 217.6
   * - 2026-12-21 final-8t
     - slice
     - route
     - +38.0 (GR RC)
     - 0
     - +8.1
     - -
     - 0
     - 116.5 x 205.2, 75.7% (71.7% placed), SLVT 14.0%
   * - 2026-12-21 final-8t
     - copy
     - route
     - +32.9 (GR RC)
     - 0
     - +3.7
     - -
     - 0
     - 147.1 x 65.1, 80.0% (74.2% placed), SLVT 8.1%
   * - 2026-12-21 final-8t
     - top
     - placement
     - +30.0
     - 0
     - not timed
     - 1% of die over easy fill
     - -
     - 647.8 x 217.6, SLVT 3.8%
   * - 2026-12-21 all-8t
     - all
     - placement, 8 threads, 1 min 29 s for all levels
     - slice +52.8, copy +47.7, top +33.9
     - 0
     - not timed
     - top 1% of die above 100%
     - not routed
     - slice 116.1 x 205.2 71.8%; copy 147.1 x 65.1 74.3%; top 646.1 x 217.6
   * - first route
     - 483
     - 431 at the pin face of stripe 0
     - -
     - -
     - -
     - -
     - -
     - -
   * - halo 2.16 um
     - 554
     - the same
     - -
     - -
     - -
     - -
     - -
     - -
   * - read request pins moved
     - 470
     - the same
     - -
     - -
     - -
     - -
     - -
     - -
   * - stripe 0 six sites in
     - 9
     - 10 nm gaps between back-to-back stripes
     - -
     - -
     - -
     - -
     - -
     - -
   * - all stripes off the M5 tracks, 0.54 um apart
     - 0
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 2026-12-21 slice-macro-clock-1
     - hpm_slice
     - clock tree (macro clock pins joined to tree nets directly)
     - -106.0
     - -44,583
     - +0.5
     - -
     - -
     - 116.5 x 205.2, 78.5%: taken back
   * - 2026-12-21 slice-macro-clock-2
     - hpm_slice
     - clock tree (a buffer per register file)
     - +29.0
     - 0
     - +6.5
     - -
     - -
     - 116.5 x 205.2, 73.8%
   * - 2026-12-21 slice-final-1
     - hpm_slice
     - final, extracted
     - SS +47.0, FF +198.0
     - 0
     - SS +22.7, FF +6.4
     - 0
     - 0 router
     - 116.5 x 205.2, 74.2%, 77,942 cells
   * - 2026-12-21 slice-signoff-1
     - hpm_slice
     - whole sign-off of slice-final-1
     - +45.1
     - 0
     - +4.7
     - -
     - drc, lvs, routing pass
     - FAIL: electrical (3 ports without buffer), structure (14 unread inputs), bench-based checks (bench does not build), record
   * - 2026-12-21 slice-final-2
     - hpm_slice
     - final: input port buffers, hold margin 12 ps
     - SS +50.7, FF +204.0
     - 0
     - SS +30.7, FF +10.4
     - 0
     - 0 router
     - 116.5 x 205.2, 74.6%, 79,305 cells
   * - 2026-12-21 copy-final-1
     - hpm_copy
     - final: macro clock buffers, input port buffers, hold margin 12 ps
     - SS +45.6, FF +190.7
     - 0
     - SS +30.3, FF +7.7
     - 0
     - 0 router
     - 147.1 x 66.2, 80.6%, 41,966 cells
   * - 2026-12-21 parts-final-3
     - both
     - final: scan/south pins -min -60 ps, scan budget 510 ps
     - slice -21.2, copy -5.2
     - -116, -9.5
     - slice -20.7, copy -6.9
     - 0
     - 0 router
     - taken back
   * - 2026-12-21 parts-final-4
     - both
     - final: scan_in and wr_ready/cmt_ack -min -30 ps, scan_out -min -20 ps, scan budget 470 ps
     - slice SS +24.9, copy SS +34.1
     - 0
     - slice FF +0.6, copy FF +8.7
     - 0
     - 0 router
     - slice 74.6%, 79,514 cells; copy 81.2%, 42,103 cells
   * - 2026-12-21 slice-signoff-2
     - hpm_slice
     - whole sign-off of parts-final-4
     - -
     - -
     - -2.6 (FF)
     - -
     - -
     - stopped: the GDS was older than the DEF (views did not depend on the GDS); slack hold/func/FF -2.6 ps, electrical slew 0.46 ns at hold19205/Y
   * - 2026-12-21 parts-eco-1
     - both
     - ECO on the routed database (repair on extracted parasitics) and final
     - slice SS +20.2, copy SS +34.1
     - 0
     - slice FF +5.7, copy FF +8.7
     - -
     - 0 router
     - slice 79,755 cells (+241), copy unchanged
   * - 2026-12-21 slice-signoff-3
     - hpm_slice
     - whole sign-off of parts-eco-1
     - +28.0
     - 0
     - +1.6
     - -
     - drc, lvs, routing pass
     - FAIL: bench-based checks (bench did not build), record; 21 passed
   * - 2026-12-21 copy-final-2
     - hpm_copy
     - final: near-write and commit outputs -min -40 ps
     - SS +24.0, FF +188.6
     - 0
     - SS +32.3, FF +8.7
     - -
     - 0 router
     - 147.1 x 66.2, 81.7%, 43,047 cells
   * - 2026-12-21 copy-signoff-1
     - hpm_copy
     - whole sign-off of copy-final-2
     - slack pass
     - 0
     - pass
     - -
     - drc, lvs, routing pass
     - FAIL: electrical slew 0.3236 ns at 14 pins (0.32), ir VDD 1.093% and VSS 1.036% (0.75%)
   * - 2026-12-21 top-route-3
     - hpm_top
     - detailed route: configuration register stage, crosstalk cures off, macro and partition clock buffers
     - -113.2 (GR RC)
     - -21,258
     - -50.7
     - 0
     - 0
     - 647.8 x 217.6, 43,676 cells (was 48,490)
   * - 2026-12-21 top-final-1
     - hpm_top
     - ECO and final, extracted
     - SS -88.0, FF +132.0
     - -8,349
     - SS -37.5, FF -26.2
     - 3 tracks before the last round
     - 0 router
     - 647.8 x 217.6, 43,863 cells, 82.5%
   * - 2026-12-21 flat-1
     - all
     - flat timing, extracted, every level's final netlist
     - SS -74.6, FF +134.1
     - SS -1,413
     - SS -54.2, FF -46.6
     - -
     - -
     - 65,481 registers, clock 612 to 807 ps (SS)
   * - 2026-12-21 top-final-2
     - hpm_top
     - final with copy-final-2's views
     - SS -93.9, FF +120.4
     - -14,893
     - SS +2.2, FF -21.6
     - 1 track before the last round
     - 0 router
     - 41,129 cells, 82.3%
   * - 2026-12-21 copy-signoff-1 (end)
     - hpm_copy
     - whole sign-off, 25 passed
     - +25.7
     - 0
     - +9.5
     - -
     - drc, lvs pass
     - FAIL: electrical slew, ir, record
   * - 2026-12-21 top-signoff-1
     - hpm_top
     - whole sign-off of top-final-2, stopped at 12:37
     - -101
     - -14,390
     - -24.3
     - -
     - lvs FAIL (GDS fault)
     - FAIL: slack, electrical, lvs, gatesim, ir, clocks
   * - 2026-12-21 top-decks-1
     - hpm_top
     - --only lvs,drc on the fixed GDS
     - -
     - -
     - -
     - -
     - drc: 105 markers V6.S.1-2-3
     - lvs PASS 7 of 7; drc FAIL (block grid M6-M7 vias at the copy engine without a cut pitch)
   * - 2026-12-21 flat-2
     - all
     - flat timing of the final levels
     - SS -81.1, FF +109.8
     - SS -7,501
     - SS -17.1, FF -24.9
     - -
     - -
     - clock 617.6 to 830.0 ps (SS)
   * - 2026-12-21 copy-signoff-2
     - hpm_copy
     - whole sign-off of the final layout
     - +25.7
     - 0
     - +9.5 (FF)
     - -
     - drc pass, 0 router
     - OPEN on ir (1.09%) and electrical (slew 0.3236 ns); record had no row
   * - 2026-12-21 clean-1
     - all
     - final, clean clone, 8 threads (commit 72eab50)
     - slice +20.2, copy +24.0, top -80.4
     - -
     - slice +5.7, copy +8.7, top -30.1 (FF)
     - 0
     - 0 router
     - top macro clock loop found and fixed; equivalence of every level passes
   * - 2026-12-21 flat-2
     - flat
     - flat timing of clean-1
     - -74.2
     - -
     - -45.4 (FF)
     - -
     - -
     - budgets in build/flat/budgets.txt
   * - 2026-12-21 slice-signoff-2
     - hpm_slice
     - whole sign-off (14:54), M5 straps 5.4 um
     - +28.0
     - 0
     - +1.6 (FF)
     - -
     - drc pass, 0 router
     - FAIL on mutants (20 of 30, 6 of 20); ir 1.024% open
   * - 2026-12-21 top-strip
     - hpm_top
     - final, rows under the partitions, port buffers
     - -92.0
     - -7,559
     - +9.6 (FF)
     - 0
     - 0 router
     - every port net meets a cell; scan paths into the partitions fail
   * - 2026-12-21 copy-budgets
     - hpm_copy
     - final, budgets from flat timing, M5 straps 2.7 um
     - +0.6
     - 0
     - +9.1 (FF)
     - 0
     - 0 router
     - near-write data the last paths
   * - 2026-12-21 parts-scan
     - hpm_slice, hpm_copy
     - final, no hold margin inside at the scan pins
     - slice +21.5, copy +3.0
     - 0
     - slice +10.4, copy +9.4 (FF)
     - 0
     - 0 router
     - top then -60.5 ps (slices' scan pins), copy's scan paths cleared
   * - 2026-12-21 top-scan-exception
     - hpm_top
     - final, setup false path into the partitions' scan pins (func)
     - -51.0
     - -884
     - +9.5 (FF)
     - 0
     - 0 router
     - copy's far-read inputs the worst
   * - 2026-12-21 copy-gates
     - hpm_copy
     - final, eight read-return gates, far read 580 in and 620 out
     - +0.4
     - 0
     - +7.4 (FF)
     - 0
     - 0 router
     - 650 out missed by 20 ps, 630 by 2.2 ps
   * - 2026-12-21 slice-signoff-3
     - hpm_slice
     - whole sign-off (16:17, commit e20a226)
     - +23.9
     - 0
     - +9.6 (FF)
     - -
     - drc pass, 0 router
     - OPEN on mutants only; ir 0.538%, power 271.6 mW
   * - 2026-12-21 top-final-3
     - hpm_top
     - final with the copy-gates views
     - -23.7
     - -1,760
     - +5.3 (FF)
     - 0
     - 0 router
     - port paths into u_copy, u_west and the ingress registers
   * - 2026-12-21 flat-3
     - flat
     - flat timing of the layouts of commit e3d3aaf
     - -47.8
     - -16,996
     - +26.3 (SS), -8.2 (FF)
     - -
     - -
     - -
   * - 2026-12-21 copy-signoff-3
     - hpm_copy
     - whole sign-off (16:51, commit 04cba99)
     - -4.4
     - -39
     - +8.6 (FF)
     - -
     - drc pass, 0 router
     - FAIL on setup alone; ir 0.683%, power 79.2 mW
   * - 2026-12-21 top-signoff-2
     - hpm_top
     - whole sign-off (17:56, commit 30da54e)
     - -27.7
     - -2,111
     - +10.6 (FF)
     - -
     - drc pass, 0 router
     - FAIL on ir (one node per partition) and port skew 50.3 ps; open on setup and levels
   * - 2026-12-21 clean-2
     - all
     - CI in a clean clone (commit 30da54e)
     - slice +21.5, copy +0.4, top -23.7
     - -
     - slice +10.4, copy +7.4, top +5.3 (FF)
     - 0
     - 0 router
     - 23 steps passed, 0 failed, about 22 minutes; same figures as the working build
   * - 2026-12-21 slice-signoff-4
     - hpm_slice
     - whole sign-off (18:40, commit d967550)
     - +23.9
     - 0
     - +9.6 (FF)
     - -
     - drc pass, 0 router
     - SIGNOFF PASS
   * - 2026-12-21 clean-3
     - all
     - CI in a clean clone (commit e2e9347)
     - slice +21.5, copy +0.4, top -23.7
     - -
     - slice +10.4, copy +7.4, top +5.3 (FF)
     - 0
     - 0 router
     - 23 steps passed, 0 failed, about 20 minutes
   * - 2026-12-21 clock-trunk
     - all
     - final, flat timing (commit 9794bf7)
     - slice +27.9, copy +1.1, top +11.2; flat +10.8
     - -
     - slice +11.5, copy +5.1, top +11.4; flat +10.4 (FF)
     - 0
     - 0 router
     - flat mean clock arrival 739.0 -> 431.2 ps at SS
   * - 2026-12-21 budgets
     - hpm_slice, hpm_copy
     - nine partition passes, flat timing
     - flat +10.8
     - -
     - flat +10.4 (FF)
     - 0
     - 0 router
     - every top side within its budget, least margin 38.5 ps
   * - 2026-12-21 ir-grid
     - hpm_top
     - own grid analysis
     - -
     - -
     - -
     - -
     - -
     - 18.5% VDD at the slices' pins (old grid) -> 1.63% VDD, 1.99% VSS; flat 2.16%, 2.49%
   * - 2026-12-21 handoff-views
     - hpm_top
     - make handoff, make handoff-compare
     - -
     - -
     - -
     - -
     - -
     - views built; the model comparison fails by up to 29.7 ps (the input driver's delay left out)
   * - 2026-12-21 release-first-cut
     - all
     - whole sign-off of each level (commits 9794bf7 and c2369f3)
     - slice +49.7, copy +15.5, top +20.8
     - 0
     - slice +11.0, copy +9.7, top +9.5 (FF)
     - 0
     - drc pass, 0 router
     - SIGNOFF PASS, SIGNOFF PASS, SIGNOFF OPEN (ir, a fault of the command)
   * - 2026-12-22 clean-4
     - all
     - CI in a clean clone (commit 46de2c3)
     - slice +27.9, copy +1.1, top +11.2 (the flow's)
     - -
     - slice +11.5, copy +5.1, top +11.4 (FF, the flow's)
     - 0
     - 0 router
     - 23 steps passed, 0 failed, 17 minutes; final DEFs byte-identical to the release's
   * - 2026-12-22 release
     - all
     - make signoff of commit 709aed7 from an empty build, then make handoff handoff-compare
     - slice +49.7, copy +15.5, top +20.8; flat +10.8
     - 0
     - slice +11.0, copy +9.7, top +9.5, flat +10.4 (FF)
     - 0
     - drc pass, 0 router
     - SIGNOFF PASS, SIGNOFF PASS, SIGNOFF OPEN (ir, a fault of the command); GDS byte-identical to the first cut; model comparison passes (+7.7 ps)
   * - 2026-12-22 clean-5
     - all
     - CI in a clean clone (commit 94b335b)
     - slice +27.9, copy +1.1, top +11.2 (the flow's)
     - -
     - slice +11.5, copy +5.1, top +11.4 (FF, the flow's)
     - 0
     - 0 router
     - 26 steps passed, 0 failed, 17 minutes; final DEFs byte-identical to the release's
   * - 2026-12-22 clean-6
     - all
     - CI in a clean clone (commit 32270a7), the first with release 1.1
     - slice ECO +4.6, top ECO +10.9 (the flow's); release 1.0 as clean-5
     - -
     - slice ECO +11.5, top ECO +11.3 (FF, the flow's)
     - 0
     - 0 router
     - 37 steps passed, 0 failed, 41.6 minutes (over the 30-minute aim); an earlier CI at commit 251f85d failed the ECO's flat budgets (``cfg_epoch`` 7.5 ps over), which commit 32270a7 fixed
   * - 2026-12-22 release-1.1
     - slice, top (ECO)
     - make signoff from an empty build: release 1.0, then the ECO layouts and their whole sign-off runs
     - slice +27.4, top +20.6; flat +4.6
     - 0
     - slice +11.0, top +9.4, flat +10.4 (FF)
     - 0
     - drc pass at both, 0 router
     - release 1.0 byte-identical with its verdicts; slice ECO SIGNOFF PASS; top ECO SIGNOFF OPEN (29 pass; ir open, a fault of the command); grid IR as release 1.0; 4 h 37 min
   * - 2026-12-23 slice-eco-release
     - hpm_slice (ECO)
     - ``signoff run signoff/hpm_slice_eco1.toml --release`` in the working checkout (commit 9d0e7d5, the layout of the release 1.1 record)
     - +27.4
     - 0
     - +11.0 (FF)
     - 0
     - drc pass, 0 router
     - SIGNOFF PASS, 30 checks passed (record compared), 41 minutes
   * - 2026-12-23 clean-7
     - all
     - CI in a clean clone (commit 0c48a2e), the hand-off comparison in a lane of its own
     - slice ECO +4.6, top ECO +10.9 (the flow's); release 1.0 as clean-5
     - -
     - slice ECO +11.5, top ECO +11.3 (FF, the flow's)
     - 0
     - 0 router
     - 36 steps passed, 0 failed, 2,245 s (37.4 minutes) while a make signoff of 8 threads shared the machine; the CI of the landing of commit 9d0e7d5 had passed in 1,802 s with the comparison in the layout lane
   * - 2026-12-23 release-1.1
     - all; slice, top (ECO)
     - make signoff of commit 9d0e7d5 from an empty build: release 1.0, then the ECO layouts and their whole sign-off runs
     - slice +27.4, top +20.6; flat +4.6
     - 0
     - slice +11.0, top +9.4, flat +10.4 (FF)
     - 0
     - drc pass at both, 0 router
     - release 1.0 byte-identical with its verdicts; ECO GDS identical to the run of 2026-12-22; slice ECO SIGNOFF PASS; top ECO SIGNOFF OPEN (29 pass; ir open, a fault of the command); grid IR as release 1.0; 4 h 30 min, one commit throughout
   * - 2026-12-23 clean-8
     - all
     - CI in a clean clone (commit 2de7f31), with the mutant proofs, on a free machine
     - slice ECO +4.6, top ECO +10.9 (the flow's); release 1.0 as clean-5
     - -
     - slice ECO +11.5, top ECO +11.3 (FF, the flow's)
     - 0
     - 0 router
     - 37 steps passed, 0 failed, 1,954 s (32.6 minutes, over the 30-minute aim); the layout lane is the longest path, of which the checks before routing took 384 s
   * - 2026-12-23 clean-9
     - all
     - CI in a clean clone (commit 731dc11), the checks before routing and the hand-off comparison in lanes of their own, on a free machine
     - slice ECO +4.6, top ECO +10.9 (the flow's); release 1.0 as clean-5
     - -
     - slice ECO +11.5, top ECO +11.3 (FF, the flow's)
     - 0
     - 0 router
     - 37 steps passed, 0 failed, 1,561 s (26.0 minutes, within the 30-minute aim)
   * - 2026-12-23 release-1.2
     - all (spare layouts of release 1.2)
     - whole sign-off of each level and the own checks, from an empty build (3 h 14 min, commit 2b4ea70)
     - slice +26.6, copy +15.7, top +20.6; flat +3.8
     - 0
     - slice +11.1, copy +9.7, top +9.4 (FF); flat +10.4
     - 0
     - 0 router; slice and copy SIGNOFF PASS, top SIGNOFF OPEN (IR, tool)
     - spares 1.23%, 1.02%, 1.94% of cell area; farthest point 19.4, 22.9, 24.1 um
   * - 2026-12-24 release-1.3
     - all (new layouts of release 1.3 with spares)
     - whole sign-off of each level and the own checks (commit cd72a89; run record "Release 1.3")
     - slice +54.4, copy +12.2, top +2.1; flat +4.0
     - 0
     - slice +8.1, copy +10.3, top +12.0 (FF); flat +10.2
     - 0
     - 0 router; slice and copy SIGNOFF PASS, top SIGNOFF OPEN (IR, tool); flat budget of free_valid 4.8 ps short
     - spares 45, 20, 81 groups; farthest point 17.3, 21.8, 24.1 um
   * - 2026-12-24 release-1.3-run-2
     - all (release 1.3, the top laid out again with the partition budgets)
     - make signoff from an empty build (1 h 28 min, commit e6663c8; run record "Release 1.3, second release run")
     - slice +54.4, copy +12.2, top +29.6; flat +30.7
     - 0
     - slice +8.1, copy +10.3, top +12.3 (FF); flat +10.2
     - 0
     - 0 router; slice and copy SIGNOFF PASS, top SIGNOFF OPEN (IR, tool); every partition budget met (least margin 34.6 ps)
     - spares 45, 20, 81 groups; farthest point 17.3, 21.8, 24.2 um
   * - 2026-12-24 clean-10
     - all
     - CI in a clean clone (commit 7664c45), on a free machine
     - top +23.8 (the flow's); flat +30.7
     - -
     - top +12.9 (FF, the flow's); flat +10.2
     - 0
     - 0 router
     - 31 steps passed, 0 failed, 1,382 s (23.0 minutes, within the 30-minute aim); the top's final GDS equals the release run's
