flat-1: flat timing across the levels
=====================================

make flat-timing links the three final netlists under the top and reads each level's SPEF onto its
instances (read_spef -path), with the top's constraints and the register files' 10% derate, one corner a
session (27 s for both corners). Worst setup at the slow corner -74.6 ps, inside the copy engine on scan inputs
(u_copy/u_writer.u_skid.head[443]/SI), and on slice 2's first scan flops; alone, the copy engine had +34 ps
there. The derates now run over the whole clock, top and partition together (about 750 ps), where the copy's
own run saw 276 ps. Worst hold: s_wr_data at the fast corner, -46.6 ps, the copy engine's outputs wired straight
to the south pins; copy-final-2 keeps 40 ps more hold inside the copy for them (top-final-2 then has -21.6 ps at
the fast corner by the partitions' models).

scripts/flat_budgets.py holds each partition port to its budget in signoff/NAME.toml: the top's side of the
boundary (arrival at the first load inside, less the partition's mean register clock, for an input; the time
from the partition's pin to the top's capture, for an output), the flat slack of the worst path through the pin,
and a new budget that leaves each side half of that slack. The budgets of 333 ps (40% of the period) do not
agree with flat timing: the top's side takes up to 389 ps at the slices' record inputs and 560 ps at the copy
engine's snoop inputs, while the partitions finish their side early enough that the flat slack stays
positive on most ports. The new budgets follow in the sign-off requests.
