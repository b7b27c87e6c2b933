# Spare cell plan of release 1.2 (the specification, section "Spare cells", gives the reasons).
# scripts/spare_plan.py places the groups from this file, and scripts/spare_inventory.py judges the
# layouts against it.

# A partition's group: the functions that the slice's and the copy engine's netlists use most, at sizes
# that drive a few loads across a group's reach (x1 where the kit has it). The kit has no multiplexer
# cell, so an AO22 with one of the inverters serves as one. Two scan flops, since registers take a third
# of a partition's cell area. RVT, the flavour of 70% of the partitions' cells and of every register.
[group.partition]
cells = [
  { master = "SDFHx1_ASAP7_75t_R", tag = "sdfhx1", count = 2 },
  { master = "NAND2x1_ASAP7_75t_R", tag = "nand2x1", count = 2 },
  { master = "NOR2x1_ASAP7_75t_R", tag = "nor2x1", count = 2 },
  { master = "AOI22x1_ASAP7_75t_R", tag = "aoi22x1", count = 1 },
  { master = "OAI22x1_ASAP7_75t_R", tag = "oai22x1", count = 2 },
  { master = "AOI21x1_ASAP7_75t_R", tag = "aoi21x1", count = 1 },
  { master = "OAI21x1_ASAP7_75t_R", tag = "oai21x1", count = 1 },
  { master = "AOI221xp5_ASAP7_75t_R", tag = "aoi221xp5", count = 1 },
  { master = "OAI221xp5_ASAP7_75t_R", tag = "oai221xp5", count = 1 },
  { master = "XNOR2x1_ASAP7_75t_R", tag = "xnor2x1", count = 1 },
  { master = "AO22x1_ASAP7_75t_R", tag = "ao22x1", count = 1 },
  { master = "INVx2_ASAP7_75t_R", tag = "invx2", count = 2 },
  { master = "INVx4_ASAP7_75t_R", tag = "invx4", count = 1 },
  { master = "BUFx4_ASAP7_75t_R", tag = "bufx4", count = 2 },
]

# The top's group: the top is registers, buffers and wide AND-OR logic, and its groups must also reach
# the long strips and channels around the partitions, so a group is half a partition's.
[group.top]
cells = [
  { master = "SDFHx1_ASAP7_75t_R", tag = "sdfhx1", count = 1 },
  { master = "NAND2x1_ASAP7_75t_R", tag = "nand2x1", count = 1 },
  { master = "NOR2x1_ASAP7_75t_R", tag = "nor2x1", count = 1 },
  { master = "AOI22x1_ASAP7_75t_R", tag = "aoi22x1", count = 1 },
  { master = "OAI22x1_ASAP7_75t_R", tag = "oai22x1", count = 1 },
  { master = "AO22x1_ASAP7_75t_R", tag = "ao22x1", count = 1 },
  { master = "INVx2_ASAP7_75t_R", tag = "invx2", count = 1 },
  { master = "BUFx4_ASAP7_75t_R", tag = "bufx4", count = 2 },
]

# Per level: the group, the grid pitch, the reach that every point of the placeable area must have to a
# group's centre, how far a group's cells may lie from its point, the bounds of the spares' share of the
# start's cell area, and the tie cell with the most spare inputs that one may drive.
[level.hpm_slice]
group = "partition"
pitch_um = 24.0
reach_um = 25.0
group_radius_um = 6.0
area_share = [0.01, 0.02]
tie = "TIELOx1_ASAP7_75t_R"
tie_loads = 24

[level.hpm_copy]
group = "partition"
pitch_um = 20.0
reach_um = 25.0
group_radius_um = 6.0
area_share = [0.01, 0.02]
tie = "TIELOx1_ASAP7_75t_R"
tie_loads = 24

[level.hpm_top]
group = "top"
pitch_um = 40.0
reach_um = 25.0
group_radius_um = 6.0
area_share = [0.01, 0.02]
tie = "TIELOx1_ASAP7_75t_R"
tie_loads = 24
