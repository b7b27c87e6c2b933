include = "signoff/hpm_slice.limits.toml"
design = "designs/hpm_slice.json"
patience = 3

[files]
synth = "build/hpm_slice/synth/hpm_slice.v"
def = "build/spare/hpm_slice/final/hpm_slice.def"
gds = "build/spare/hpm_slice/final/hpm_slice.gds"

[frozen]
start = "build/hpm_slice/final/hpm_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the spare flops, which the tree check counts as added registers although their clock pins are tied
except = ["spare_g*_sdfhx1_*"]
reason = "the spare stage starts from the routed slice, takes out the fill, places the spare groups in free sites with every start cell locked and routes only their tie nets, so the ports, pins, outline, clock tree and every placed cell stay as routed; the spare flops' clock pins are tied low, so the tree gains no sink, and the check still counts each spare flop as an added register of the tree, which the except list names"

# partition budgets from flat timing: each covers the top's side of its boundary in flat timing
[[timing.port]]
name = ["rec_*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.595]

# scan ports reach the top's scan pins: the top's 450 ps plus 20 ps of wire
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# the rest: 40% of the period on each side of a boundary
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/hpm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpm_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# the testbench runs the whole engine around this partition
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["rec_data[40]", "rec_data[41]", "rec_data[42]", "rec_data[43]", "rec_data[44]", "rec_data[45]", "rec_data[46]", "rec_data[88]", "rec_data[89]", "rec_data[90]", "rec_data[91]", "rec_data[92]", "rec_data[93]", "rec_data[94]"]
reason = "the slice port takes whole records as the top registers them; a slice counts pages, so the line and write bits of each record are not read"

# the spares, set from the plan (eco/spare/plan.toml) and its trial layout before the release run: 45 groups of 20 spare cells and 3 tie cells
[[goal]]
figure = "cells_added"
min = 1035
max = 1035

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 135 tie nets, and start nets that the router moves aside where the tie wires need their tracks: it loads
# the start's wires and may shift them to make way, though it routes none anew (268 in the trial layout of this
# plan, most by one via or access point); the timing checks judge the result
[[goal]]
figure = "nets_rerouted"
max = 535
