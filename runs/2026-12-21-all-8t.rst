all-8t: the whole flow at 8 threads
===================================

``make hpm_top-place THREADS=8`` from synthesis of a changed slice to the top's placement, views included,
took 1 min 29 s. The thread count is part of each stage's input hash, so a change of it rebuilds the layout.
The copy engine gave the same figures at 4 and 8 threads.
