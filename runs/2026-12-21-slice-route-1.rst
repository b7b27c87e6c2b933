slice-route-1
=============

Clock tree: 12,816 sinks, 998 buffers, latency 380 to 393 ps, skew 12.9 ps; hold repair at the fast corner
added 3,717 buffers. After a repair on global-route parasitics (without it the route stage had WNS -130 ps at
the clock gate u_s4_gate, whose clock arrives 160 ps before the registers', and on weak gates driving long
wires), detailed routing closed with no violation. WNS +12.0 ps, hold +8.0 ps, both on global-route
parasitics; the routed database has not been extracted.
