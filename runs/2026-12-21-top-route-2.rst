top-route-2: pass-through nets and the configuration broadcast
==============================================================

The outputs that failed in top-route-1 sit right under the copy engine's own pins (2 um apart), but the
repairs had buffered them for hold with cells in the nearest rows, beside the copy engine, which made the
wires some 150 um long (27.8 fF on u_copy/wr_data[8], 672 ps of slew). Nets that join a partition's pin
straight to a port within 10 um (675 of them) are now kept free of repair cells at the top. The worst
path is then the configuration broadcast: u_regs.slice_wdata[16] in the centre column to
u_slice0/cfg_wdata[16], about 320 um through 11 buffers, -105.5 ps (slices 0 and 3, the far ones). The
register stage for it belongs in the north strip, as the specification has it for long top-level wires; that is a
change of the top's RTL. Hold after routing is -30.6 ps, and routing repairs added 10,400 cells; neither is
understood yet.
