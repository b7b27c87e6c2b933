include = "signoff/hpm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hpm_top/synth/hpm_top.v"
def = "build/hpm_top/final/hpm_top.def"
gds = "build/hpm_top/final/hpm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpm_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "hpm_slice"
lef = "build/hpm_slice/views/hpm_slice.lef"
gds = "build/hpm_slice/final/hpm_slice.gds"
lib = { slow = "build/hpm_slice/views/hpm_slice_slow.lib", fast = "build/hpm_slice/views/hpm_slice_fast.lib", typical = "build/hpm_slice/views/hpm_slice_typical.lib" }

[[macro]]
name = "hpm_copy"
lef = "build/hpm_copy/views/hpm_copy.lef"
gds = "build/hpm_copy/final/hpm_copy.gds"
lib = { slow = "build/hpm_copy/views/hpm_copy_slow.lib", fast = "build/hpm_copy/views/hpm_copy_fast.lib", typical = "build/hpm_copy/views/hpm_copy_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties the top's own scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and passes a two-flop synchronizer"
