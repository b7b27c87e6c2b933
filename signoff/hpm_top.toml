include = "signoff/hpm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hpm_top/synth/hpm_top.v"
def = "build/hpm_top/final/hpm_top.def"
gds = "build/hpm_top/final/hpm_top.gds"

# the top is fed at bump points on its M9 straps, 40 um apart for each rail (flow/bumps.py)
[power]
sources.VDD = [["M9", 6.760, 10.000], ["M9", 6.760, 50.000], ["M9", 6.760, 90.000], ["M9", 6.760, 130.000], ["M9", 6.760, 170.000], ["M9", 6.760, 210.000], ["M9", 46.760, 10.000], ["M9", 46.760, 50.000], ["M9", 46.760, 90.000], ["M9", 46.760, 130.000], ["M9", 46.760, 170.000], ["M9", 46.760, 210.000], ["M9", 86.760, 10.000], ["M9", 86.760, 50.000], ["M9", 86.760, 90.000], ["M9", 86.760, 130.000], ["M9", 86.760, 170.000], ["M9", 86.760, 210.000], ["M9", 126.760, 10.000], ["M9", 126.760, 50.000], ["M9", 126.760, 90.000], ["M9", 126.760, 130.000], ["M9", 126.760, 170.000], ["M9", 126.760, 210.000], ["M9", 166.760, 10.000], ["M9", 166.760, 50.000], ["M9", 166.760, 90.000], ["M9", 166.760, 130.000], ["M9", 166.760, 170.000], ["M9", 166.760, 210.000], ["M9", 206.760, 10.000], ["M9", 206.760, 50.000], ["M9", 206.760, 90.000], ["M9", 206.760, 130.000], ["M9", 206.760, 170.000], ["M9", 206.760, 210.000], ["M9", 246.760, 10.000], ["M9", 246.760, 50.000], ["M9", 246.760, 90.000], ["M9", 246.760, 130.000], ["M9", 246.760, 170.000], ["M9", 246.760, 210.000], ["M9", 286.760, 10.000], ["M9", 286.760, 50.000], ["M9", 286.760, 90.000], ["M9", 286.760, 130.000], ["M9", 286.760, 170.000], ["M9", 286.760, 210.000], ["M9", 326.760, 10.000], ["M9", 326.760, 50.000], ["M9", 326.760, 90.000], ["M9", 326.760, 130.000], ["M9", 326.760, 170.000], ["M9", 326.760, 210.000], ["M9", 366.760, 10.000], ["M9", 366.760, 50.000], ["M9", 366.760, 90.000], ["M9", 366.760, 130.000], ["M9", 366.760, 170.000], ["M9", 366.760, 210.000], ["M9", 406.760, 10.000], ["M9", 406.760, 50.000], ["M9", 406.760, 90.000], ["M9", 406.760, 130.000], ["M9", 406.760, 170.000], ["M9", 406.760, 210.000], ["M9", 446.760, 10.000], ["M9", 446.760, 50.000], ["M9", 446.760, 90.000], ["M9", 446.760, 130.000], ["M9", 446.760, 170.000], ["M9", 446.760, 210.000], ["M9", 486.760, 10.000], ["M9", 486.760, 50.000], ["M9", 486.760, 90.000], ["M9", 486.760, 130.000], ["M9", 486.760, 170.000], ["M9", 486.760, 210.000], ["M9", 526.760, 10.000], ["M9", 526.760, 50.000], ["M9", 526.760, 90.000], ["M9", 526.760, 130.000], ["M9", 526.760, 170.000], ["M9", 526.760, 210.000], ["M9", 566.760, 10.000], ["M9", 566.760, 50.000], ["M9", 566.760, 90.000], ["M9", 566.760, 130.000], ["M9", 566.760, 170.000], ["M9", 566.760, 210.000], ["M9", 606.760, 10.000], ["M9", 606.760, 50.000], ["M9", 606.760, 90.000], ["M9", 606.760, 130.000], ["M9", 606.760, 170.000], ["M9", 606.760, 210.000]]
sources.VSS = [["M9", 24.160, 30.000], ["M9", 24.160, 70.000], ["M9", 24.160, 110.000], ["M9", 24.160, 150.000], ["M9", 24.160, 190.000], ["M9", 64.160, 30.000], ["M9", 64.160, 70.000], ["M9", 64.160, 110.000], ["M9", 64.160, 150.000], ["M9", 64.160, 190.000], ["M9", 104.160, 30.000], ["M9", 104.160, 70.000], ["M9", 104.160, 110.000], ["M9", 104.160, 150.000], ["M9", 104.160, 190.000], ["M9", 144.160, 30.000], ["M9", 144.160, 70.000], ["M9", 144.160, 110.000], ["M9", 144.160, 150.000], ["M9", 144.160, 190.000], ["M9", 184.160, 30.000], ["M9", 184.160, 70.000], ["M9", 184.160, 110.000], ["M9", 184.160, 150.000], ["M9", 184.160, 190.000], ["M9", 224.160, 30.000], ["M9", 224.160, 70.000], ["M9", 224.160, 110.000], ["M9", 224.160, 150.000], ["M9", 224.160, 190.000], ["M9", 264.160, 30.000], ["M9", 264.160, 70.000], ["M9", 264.160, 110.000], ["M9", 264.160, 150.000], ["M9", 264.160, 190.000], ["M9", 304.160, 30.000], ["M9", 304.160, 70.000], ["M9", 304.160, 110.000], ["M9", 304.160, 150.000], ["M9", 304.160, 190.000], ["M9", 344.160, 30.000], ["M9", 344.160, 70.000], ["M9", 344.160, 110.000], ["M9", 344.160, 150.000], ["M9", 344.160, 190.000], ["M9", 384.160, 30.000], ["M9", 384.160, 70.000], ["M9", 384.160, 110.000], ["M9", 384.160, 150.000], ["M9", 384.160, 190.000], ["M9", 424.160, 30.000], ["M9", 424.160, 70.000], ["M9", 424.160, 110.000], ["M9", 424.160, 150.000], ["M9", 424.160, 190.000], ["M9", 464.160, 30.000], ["M9", 464.160, 70.000], ["M9", 464.160, 110.000], ["M9", 464.160, 150.000], ["M9", 464.160, 190.000], ["M9", 504.160, 30.000], ["M9", 504.160, 70.000], ["M9", 504.160, 110.000], ["M9", 504.160, 150.000], ["M9", 504.160, 190.000], ["M9", 544.160, 30.000], ["M9", 544.160, 70.000], ["M9", 544.160, 110.000], ["M9", 544.160, 150.000], ["M9", 544.160, 190.000], ["M9", 584.160, 30.000], ["M9", 584.160, 70.000], ["M9", 584.160, 110.000], ["M9", 584.160, 150.000], ["M9", 584.160, 190.000], ["M9", 624.160, 30.000], ["M9", 624.160, 70.000], ["M9", 624.160, 110.000], ["M9", 624.160, 150.000], ["M9", 624.160, 190.000]]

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
