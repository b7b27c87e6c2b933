include = "signoff/hpm_copy.limits.toml"
design = "designs/hpm_copy.json"
patience = 3

[files]
synth = "build/hpm_copy/synth/hpm_copy.v"
def = "build/spare/hpm_copy/final/hpm_copy.def"
gds = "build/spare/hpm_copy/final/hpm_copy.gds"

[frozen]
start = "build/hpm_copy/final/hpm_copy.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the spare flops, which the tree check counts as added registers although their clock pins are tied
except = ["spare_g*_sdfhx1_*"]
reason = "the spare stage starts from the routed copy engine, takes out the fill, places the spare groups in free sites with every start cell locked and routes only their tie nets, so the ports, pins, outline, clock tree and every placed cell stay as routed; the spare flops' clock pins are tied low, so the tree gains no sink, and the check still counts each spare flop as an added register of the tree, which the except list names"

# partition budgets from flat timing: each covers the top's side of its boundary in flat timing
[[timing.port]]
name = ["rd_req_*", "rd_ret_*"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.635]

[[timing.port]]
name = ["wr_*", "cmt_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.575]

[[timing.port]]
name = ["snp_*", "act_*", "free_*"]
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.585]

[[timing.port]]
name = ["desc_*", "cfg_*", "sts_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.425]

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
sdc = ["constraints/hpm_copy_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpm_copy_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the testbench runs the whole engine around this partition
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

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

# the spares, set from the plan (eco/spare/plan.toml) and its trial layout before the release run: 20 groups of 20 spare cells and 3 tie cells
[[goal]]
figure = "cells_added"
min = 460
max = 460

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 60 tie nets, and start nets that the router moves aside where the tie wires need their tracks: it loads
# the start's wires and may shift them to make way, though it routes none anew (190 in the trial layout of this
# plan, most by one via or access point); the timing checks judge the result
[[goal]]
figure = "nets_rerouted"
max = 510
