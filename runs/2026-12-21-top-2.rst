top-2: channels over 8 um
=========================

The floorplan check failed on the channels (8.03 to 8.08 um): the layout tool moves a block onto its pin
tracks after the planner snaps it to the site grid. The channel setting went from 8.0 to 7.56 um (140 sites);
the channels now measure at most 8 um, and the check passes.
