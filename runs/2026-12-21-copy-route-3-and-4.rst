copy-route-3 and -4: slack lost in routing
==========================================

With the HB delay cells barred from repairs (they had been used as buffers on late paths: HB1xp67 after
u_snoop.record_page[310], 126 ps a stage), the copy engine's route came out at -79.4 ps (gen_slot[3]
pending[48] to pending[57], 21 cells, launched 47 ps later than it is captured), after +0.4 ps behind the
tree. Routing took 40 to 80 ps from the copy engine in three runs, so the repairs behind the tree and on
the global route now keep 30 ps of setup in hand. Behind the tree +11.1 ps, routed +16.1 ps, no violation.
