include = "signoff/hpm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hpm_top/synth/hpm_top.v"
def = "build/hpm_top/final/hpm_top.def"
gds = "build/hpm_top/final/hpm_top.gds"

# the top is fed at bumps on its M9 straps, 40 um apart for each rail, each bump's 16 um pad meeting its
# strap at a point every 2 um (generated: python3 flow/bumps.py build/hpm_top/final/hpm_top.def M9 40 16 2)
[power]
sources.VDD = [["M9", 6.760, 4.000], ["M9", 6.760, 6.000], ["M9", 6.760, 8.000], ["M9", 6.760, 10.000], ["M9", 6.760, 12.000], ["M9", 6.760, 14.000], ["M9", 6.760, 16.000], ["M9", 6.760, 18.000], ["M9", 6.760, 42.000], ["M9", 6.760, 44.000], ["M9", 6.760, 46.000], ["M9", 6.760, 48.000], ["M9", 6.760, 50.000], ["M9", 6.760, 52.000], ["M9", 6.760, 54.000], ["M9", 6.760, 56.000], ["M9", 6.760, 58.000], ["M9", 6.760, 82.000], ["M9", 6.760, 84.000], ["M9", 6.760, 86.000], ["M9", 6.760, 88.000], ["M9", 6.760, 90.000], ["M9", 6.760, 92.000], ["M9", 6.760, 94.000], ["M9", 6.760, 96.000], ["M9", 6.760, 98.000], ["M9", 6.760, 122.000], ["M9", 6.760, 124.000], ["M9", 6.760, 126.000], ["M9", 6.760, 128.000], ["M9", 6.760, 130.000], ["M9", 6.760, 132.000], ["M9", 6.760, 134.000], ["M9", 6.760, 136.000], ["M9", 6.760, 138.000], ["M9", 6.760, 162.000], ["M9", 6.760, 164.000], ["M9", 6.760, 166.000], ["M9", 6.760, 168.000], ["M9", 6.760, 170.000], ["M9", 6.760, 172.000], ["M9", 6.760, 174.000], ["M9", 6.760, 176.000], ["M9", 6.760, 178.000], ["M9", 6.760, 202.000], ["M9", 6.760, 204.000], ["M9", 6.760, 206.000], ["M9", 6.760, 208.000], ["M9", 6.760, 210.000], ["M9", 6.760, 212.000], ["M9", 6.760, 214.000], ["M9", 6.760, 216.000], ["M9", 6.760, 218.000], ["M9", 46.760, 4.000], ["M9", 46.760, 6.000], ["M9", 46.760, 8.000], ["M9", 46.760, 10.000], ["M9", 46.760, 12.000], ["M9", 46.760, 14.000], ["M9", 46.760, 16.000], ["M9", 46.760, 18.000], ["M9", 46.760, 42.000], ["M9", 46.760, 44.000], ["M9", 46.760, 46.000], ["M9", 46.760, 48.000], ["M9", 46.760, 50.000], ["M9", 46.760, 52.000], ["M9", 46.760, 54.000], ["M9", 46.760, 56.000], ["M9", 46.760, 58.000], ["M9", 46.760, 82.000], ["M9", 46.760, 84.000], ["M9", 46.760, 86.000], ["M9", 46.760, 88.000], ["M9", 46.760, 90.000], ["M9", 46.760, 92.000], ["M9", 46.760, 94.000], ["M9", 46.760, 96.000], ["M9", 46.760, 98.000], ["M9", 46.760, 122.000], ["M9", 46.760, 124.000], ["M9", 46.760, 126.000], ["M9", 46.760, 128.000], ["M9", 46.760, 130.000], ["M9", 46.760, 132.000], ["M9", 46.760, 134.000], ["M9", 46.760, 136.000], ["M9", 46.760, 138.000], ["M9", 46.760, 162.000], ["M9", 46.760, 164.000], ["M9", 46.760, 166.000], ["M9", 46.760, 168.000], ["M9", 46.760, 170.000], ["M9", 46.760, 172.000], ["M9", 46.760, 174.000], ["M9", 46.760, 176.000], ["M9", 46.760, 178.000], ["M9", 46.760, 202.000], ["M9", 46.760, 204.000], ["M9", 46.760, 206.000], ["M9", 46.760, 208.000], ["M9", 46.760, 210.000], ["M9", 46.760, 212.000], ["M9", 46.760, 214.000], ["M9", 46.760, 216.000], ["M9", 46.760, 218.000], ["M9", 86.760, 4.000], ["M9", 86.760, 6.000], ["M9", 86.760, 8.000], ["M9", 86.760, 10.000], ["M9", 86.760, 12.000], ["M9", 86.760, 14.000], ["M9", 86.760, 16.000], ["M9", 86.760, 18.000], ["M9", 86.760, 42.000], ["M9", 86.760, 44.000], ["M9", 86.760, 46.000], ["M9", 86.760, 48.000], ["M9", 86.760, 50.000], ["M9", 86.760, 52.000], ["M9", 86.760, 54.000], ["M9", 86.760, 56.000], ["M9", 86.760, 58.000], ["M9", 86.760, 82.000], ["M9", 86.760, 84.000], ["M9", 86.760, 86.000], ["M9", 86.760, 88.000], ["M9", 86.760, 90.000], ["M9", 86.760, 92.000], ["M9", 86.760, 94.000], ["M9", 86.760, 96.000], ["M9", 86.760, 98.000], ["M9", 86.760, 122.000], ["M9", 86.760, 124.000], ["M9", 86.760, 126.000], ["M9", 86.760, 128.000], ["M9", 86.760, 130.000], ["M9", 86.760, 132.000], ["M9", 86.760, 134.000], ["M9", 86.760, 136.000], ["M9", 86.760, 138.000], ["M9", 86.760, 162.000], ["M9", 86.760, 164.000], ["M9", 86.760, 166.000], ["M9", 86.760, 168.000], ["M9", 86.760, 170.000], ["M9", 86.760, 172.000], ["M9", 86.760, 174.000], ["M9", 86.760, 176.000], ["M9", 86.760, 178.000], ["M9", 86.760, 202.000], ["M9", 86.760, 204.000], ["M9", 86.760, 206.000], ["M9", 86.760, 208.000], ["M9", 86.760, 210.000], ["M9", 86.760, 212.000], ["M9", 86.760, 214.000], ["M9", 86.760, 216.000], ["M9", 86.760, 218.000], ["M9", 126.760, 4.000], ["M9", 126.760, 6.000], ["M9", 126.760, 8.000], ["M9", 126.760, 10.000], ["M9", 126.760, 12.000], ["M9", 126.760, 14.000], ["M9", 126.760, 16.000], ["M9", 126.760, 18.000], ["M9", 126.760, 42.000], ["M9", 126.760, 44.000], ["M9", 126.760, 46.000], ["M9", 126.760, 48.000], ["M9", 126.760, 50.000], ["M9", 126.760, 52.000], ["M9", 126.760, 54.000], ["M9", 126.760, 56.000], ["M9", 126.760, 58.000], ["M9", 126.760, 82.000], ["M9", 126.760, 84.000], ["M9", 126.760, 86.000], ["M9", 126.760, 88.000], ["M9", 126.760, 90.000], ["M9", 126.760, 92.000], ["M9", 126.760, 94.000], ["M9", 126.760, 96.000], ["M9", 126.760, 98.000], ["M9", 126.760, 122.000], ["M9", 126.760, 124.000], ["M9", 126.760, 126.000], ["M9", 126.760, 128.000], ["M9", 126.760, 130.000], ["M9", 126.760, 132.000], ["M9", 126.760, 134.000], ["M9", 126.760, 136.000], ["M9", 126.760, 138.000], ["M9", 126.760, 162.000], ["M9", 126.760, 164.000], ["M9", 126.760, 166.000], ["M9", 126.760, 168.000], ["M9", 126.760, 170.000], ["M9", 126.760, 172.000], ["M9", 126.760, 174.000], ["M9", 126.760, 176.000], ["M9", 126.760, 178.000], ["M9", 126.760, 202.000], ["M9", 126.760, 204.000], ["M9", 126.760, 206.000], ["M9", 126.760, 208.000], ["M9", 126.760, 210.000], ["M9", 126.760, 212.000], ["M9", 126.760, 214.000], ["M9", 126.760, 216.000], ["M9", 126.760, 218.000], ["M9", 166.760, 4.000], ["M9", 166.760, 6.000], ["M9", 166.760, 8.000], ["M9", 166.760, 10.000], ["M9", 166.760, 12.000], ["M9", 166.760, 14.000], ["M9", 166.760, 16.000], ["M9", 166.760, 18.000], ["M9", 166.760, 42.000], ["M9", 166.760, 44.000], ["M9", 166.760, 46.000], ["M9", 166.760, 48.000], ["M9", 166.760, 50.000], ["M9", 166.760, 52.000], ["M9", 166.760, 54.000], ["M9", 166.760, 56.000], ["M9", 166.760, 58.000], ["M9", 166.760, 82.000], ["M9", 166.760, 84.000], ["M9", 166.760, 86.000], ["M9", 166.760, 88.000], ["M9", 166.760, 90.000], ["M9", 166.760, 92.000], ["M9", 166.760, 94.000], ["M9", 166.760, 96.000], ["M9", 166.760, 98.000], ["M9", 166.760, 122.000], ["M9", 166.760, 124.000], ["M9", 166.760, 126.000], ["M9", 166.760, 128.000], ["M9", 166.760, 130.000], ["M9", 166.760, 132.000], ["M9", 166.760, 134.000], ["M9", 166.760, 136.000], ["M9", 166.760, 138.000], ["M9", 166.760, 162.000], ["M9", 166.760, 164.000], ["M9", 166.760, 166.000], ["M9", 166.760, 168.000], ["M9", 166.760, 170.000], ["M9", 166.760, 172.000], ["M9", 166.760, 174.000], ["M9", 166.760, 176.000], ["M9", 166.760, 178.000], ["M9", 166.760, 202.000], ["M9", 166.760, 204.000], ["M9", 166.760, 206.000], ["M9", 166.760, 208.000], ["M9", 166.760, 210.000], ["M9", 166.760, 212.000], ["M9", 166.760, 214.000], ["M9", 166.760, 216.000], ["M9", 166.760, 218.000], ["M9", 206.760, 4.000], ["M9", 206.760, 6.000], ["M9", 206.760, 8.000], ["M9", 206.760, 10.000], ["M9", 206.760, 12.000], ["M9", 206.760, 14.000], ["M9", 206.760, 16.000], ["M9", 206.760, 18.000], ["M9", 206.760, 42.000], ["M9", 206.760, 44.000], ["M9", 206.760, 46.000], ["M9", 206.760, 48.000], ["M9", 206.760, 50.000], ["M9", 206.760, 52.000], ["M9", 206.760, 54.000], ["M9", 206.760, 56.000], ["M9", 206.760, 58.000], ["M9", 206.760, 82.000], ["M9", 206.760, 84.000], ["M9", 206.760, 86.000], ["M9", 206.760, 88.000], ["M9", 206.760, 90.000], ["M9", 206.760, 92.000], ["M9", 206.760, 94.000], ["M9", 206.760, 96.000], ["M9", 206.760, 98.000], ["M9", 206.760, 122.000], ["M9", 206.760, 124.000], ["M9", 206.760, 126.000], ["M9", 206.760, 128.000], ["M9", 206.760, 130.000], ["M9", 206.760, 132.000], ["M9", 206.760, 134.000], ["M9", 206.760, 136.000], ["M9", 206.760, 138.000], ["M9", 206.760, 162.000], ["M9", 206.760, 164.000], ["M9", 206.760, 166.000], ["M9", 206.760, 168.000], ["M9", 206.760, 170.000], ["M9", 206.760, 172.000], ["M9", 206.760, 174.000], ["M9", 206.760, 176.000], ["M9", 206.760, 178.000], ["M9", 206.760, 202.000], ["M9", 206.760, 204.000], ["M9", 206.760, 206.000], ["M9", 206.760, 208.000], ["M9", 206.760, 210.000], ["M9", 206.760, 212.000], ["M9", 206.760, 214.000], ["M9", 206.760, 216.000], ["M9", 206.760, 218.000], ["M9", 246.760, 4.000], ["M9", 246.760, 6.000], ["M9", 246.760, 8.000], ["M9", 246.760, 10.000], ["M9", 246.760, 12.000], ["M9", 246.760, 14.000], ["M9", 246.760, 16.000], ["M9", 246.760, 18.000], ["M9", 246.760, 42.000], ["M9", 246.760, 44.000], ["M9", 246.760, 46.000], ["M9", 246.760, 48.000], ["M9", 246.760, 50.000], ["M9", 246.760, 52.000], ["M9", 246.760, 54.000], ["M9", 246.760, 56.000], ["M9", 246.760, 58.000], ["M9", 246.760, 82.000], ["M9", 246.760, 84.000], ["M9", 246.760, 86.000], ["M9", 246.760, 88.000], ["M9", 246.760, 90.000], ["M9", 246.760, 92.000], ["M9", 246.760, 94.000], ["M9", 246.760, 96.000], ["M9", 246.760, 98.000], ["M9", 246.760, 122.000], ["M9", 246.760, 124.000], ["M9", 246.760, 126.000], ["M9", 246.760, 128.000], ["M9", 246.760, 130.000], ["M9", 246.760, 132.000], ["M9", 246.760, 134.000], ["M9", 246.760, 136.000], ["M9", 246.760, 138.000], ["M9", 246.760, 162.000], ["M9", 246.760, 164.000], ["M9", 246.760, 166.000], ["M9", 246.760, 168.000], ["M9", 246.760, 170.000], ["M9", 246.760, 172.000], ["M9", 246.760, 174.000], ["M9", 246.760, 176.000], ["M9", 246.760, 178.000], ["M9", 246.760, 202.000], ["M9", 246.760, 204.000], ["M9", 246.760, 206.000], ["M9", 246.760, 208.000], ["M9", 246.760, 210.000], ["M9", 246.760, 212.000], ["M9", 246.760, 214.000], ["M9", 246.760, 216.000], ["M9", 246.760, 218.000], ["M9", 286.760, 4.000], ["M9", 286.760, 6.000], ["M9", 286.760, 8.000], ["M9", 286.760, 10.000], ["M9", 286.760, 12.000], ["M9", 286.760, 14.000], ["M9", 286.760, 16.000], ["M9", 286.760, 18.000], ["M9", 286.760, 42.000], ["M9", 286.760, 44.000], ["M9", 286.760, 46.000], ["M9", 286.760, 48.000], ["M9", 286.760, 50.000], ["M9", 286.760, 52.000], ["M9", 286.760, 54.000], ["M9", 286.760, 56.000], ["M9", 286.760, 58.000], ["M9", 286.760, 82.000], ["M9", 286.760, 84.000], ["M9", 286.760, 86.000], ["M9", 286.760, 88.000], ["M9", 286.760, 90.000], ["M9", 286.760, 92.000], ["M9", 286.760, 94.000], ["M9", 286.760, 96.000], ["M9", 286.760, 98.000], ["M9", 286.760, 122.000], ["M9", 286.760, 124.000], ["M9", 286.760, 126.000], ["M9", 286.760, 128.000], ["M9", 286.760, 130.000], ["M9", 286.760, 132.000], ["M9", 286.760, 134.000], ["M9", 286.760, 136.000], ["M9", 286.760, 138.000], ["M9", 286.760, 162.000], ["M9", 286.760, 164.000], ["M9", 286.760, 166.000], ["M9", 286.760, 168.000], ["M9", 286.760, 170.000], ["M9", 286.760, 172.000], ["M9", 286.760, 174.000], ["M9", 286.760, 176.000], ["M9", 286.760, 178.000], ["M9", 286.760, 202.000], ["M9", 286.760, 204.000], ["M9", 286.760, 206.000], ["M9", 286.760, 208.000], ["M9", 286.760, 210.000], ["M9", 286.760, 212.000], ["M9", 286.760, 214.000], ["M9", 286.760, 216.000], ["M9", 286.760, 218.000], ["M9", 326.760, 4.000], ["M9", 326.760, 6.000], ["M9", 326.760, 8.000], ["M9", 326.760, 10.000], ["M9", 326.760, 12.000], ["M9", 326.760, 14.000], ["M9", 326.760, 16.000], ["M9", 326.760, 18.000], ["M9", 326.760, 42.000], ["M9", 326.760, 44.000], ["M9", 326.760, 46.000], ["M9", 326.760, 48.000], ["M9", 326.760, 50.000], ["M9", 326.760, 52.000], ["M9", 326.760, 54.000], ["M9", 326.760, 56.000], ["M9", 326.760, 58.000], ["M9", 326.760, 82.000], ["M9", 326.760, 84.000], ["M9", 326.760, 86.000], ["M9", 326.760, 88.000], ["M9", 326.760, 90.000], ["M9", 326.760, 92.000], ["M9", 326.760, 94.000], ["M9", 326.760, 96.000], ["M9", 326.760, 98.000], ["M9", 326.760, 122.000], ["M9", 326.760, 124.000], ["M9", 326.760, 126.000], ["M9", 326.760, 128.000], ["M9", 326.760, 130.000], ["M9", 326.760, 132.000], ["M9", 326.760, 134.000], ["M9", 326.760, 136.000], ["M9", 326.760, 138.000], ["M9", 326.760, 162.000], ["M9", 326.760, 164.000], ["M9", 326.760, 166.000], ["M9", 326.760, 168.000], ["M9", 326.760, 170.000], ["M9", 326.760, 172.000], ["M9", 326.760, 174.000], ["M9", 326.760, 176.000], ["M9", 326.760, 178.000], ["M9", 326.760, 202.000], ["M9", 326.760, 204.000], ["M9", 326.760, 206.000], ["M9", 326.760, 208.000], ["M9", 326.760, 210.000], ["M9", 326.760, 212.000], ["M9", 326.760, 214.000], ["M9", 326.760, 216.000], ["M9", 326.760, 218.000], ["M9", 366.760, 4.000], ["M9", 366.760, 6.000], ["M9", 366.760, 8.000], ["M9", 366.760, 10.000], ["M9", 366.760, 12.000], ["M9", 366.760, 14.000], ["M9", 366.760, 16.000], ["M9", 366.760, 18.000], ["M9", 366.760, 42.000], ["M9", 366.760, 44.000], ["M9", 366.760, 46.000], ["M9", 366.760, 48.000], ["M9", 366.760, 50.000], ["M9", 366.760, 52.000], ["M9", 366.760, 54.000], ["M9", 366.760, 56.000], ["M9", 366.760, 58.000], ["M9", 366.760, 82.000], ["M9", 366.760, 84.000], ["M9", 366.760, 86.000], ["M9", 366.760, 88.000], ["M9", 366.760, 90.000], ["M9", 366.760, 92.000], ["M9", 366.760, 94.000], ["M9", 366.760, 96.000], ["M9", 366.760, 98.000], ["M9", 366.760, 122.000], ["M9", 366.760, 124.000], ["M9", 366.760, 126.000], ["M9", 366.760, 128.000], ["M9", 366.760, 130.000], ["M9", 366.760, 132.000], ["M9", 366.760, 134.000], ["M9", 366.760, 136.000], ["M9", 366.760, 138.000], ["M9", 366.760, 162.000], ["M9", 366.760, 164.000], ["M9", 366.760, 166.000], ["M9", 366.760, 168.000], ["M9", 366.760, 170.000], ["M9", 366.760, 172.000], ["M9", 366.760, 174.000], ["M9", 366.760, 176.000], ["M9", 366.760, 178.000], ["M9", 366.760, 202.000], ["M9", 366.760, 204.000], ["M9", 366.760, 206.000], ["M9", 366.760, 208.000], ["M9", 366.760, 210.000], ["M9", 366.760, 212.000], ["M9", 366.760, 214.000], ["M9", 366.760, 216.000], ["M9", 366.760, 218.000], ["M9", 406.760, 4.000], ["M9", 406.760, 6.000], ["M9", 406.760, 8.000], ["M9", 406.760, 10.000], ["M9", 406.760, 12.000], ["M9", 406.760, 14.000], ["M9", 406.760, 16.000], ["M9", 406.760, 18.000], ["M9", 406.760, 42.000], ["M9", 406.760, 44.000], ["M9", 406.760, 46.000], ["M9", 406.760, 48.000], ["M9", 406.760, 50.000], ["M9", 406.760, 52.000], ["M9", 406.760, 54.000], ["M9", 406.760, 56.000], ["M9", 406.760, 58.000], ["M9", 406.760, 82.000], ["M9", 406.760, 84.000], ["M9", 406.760, 86.000], ["M9", 406.760, 88.000], ["M9", 406.760, 90.000], ["M9", 406.760, 92.000], ["M9", 406.760, 94.000], ["M9", 406.760, 96.000], ["M9", 406.760, 98.000], ["M9", 406.760, 122.000], ["M9", 406.760, 124.000], ["M9", 406.760, 126.000], ["M9", 406.760, 128.000], ["M9", 406.760, 130.000], ["M9", 406.760, 132.000], ["M9", 406.760, 134.000], ["M9", 406.760, 136.000], ["M9", 406.760, 138.000], ["M9", 406.760, 162.000], ["M9", 406.760, 164.000], ["M9", 406.760, 166.000], ["M9", 406.760, 168.000], ["M9", 406.760, 170.000], ["M9", 406.760, 172.000], ["M9", 406.760, 174.000], ["M9", 406.760, 176.000], ["M9", 406.760, 178.000], ["M9", 406.760, 202.000], ["M9", 406.760, 204.000], ["M9", 406.760, 206.000], ["M9", 406.760, 208.000], ["M9", 406.760, 210.000], ["M9", 406.760, 212.000], ["M9", 406.760, 214.000], ["M9", 406.760, 216.000], ["M9", 406.760, 218.000], ["M9", 446.760, 4.000], ["M9", 446.760, 6.000], ["M9", 446.760, 8.000], ["M9", 446.760, 10.000], ["M9", 446.760, 12.000], ["M9", 446.760, 14.000], ["M9", 446.760, 16.000], ["M9", 446.760, 18.000], ["M9", 446.760, 42.000], ["M9", 446.760, 44.000], ["M9", 446.760, 46.000], ["M9", 446.760, 48.000], ["M9", 446.760, 50.000], ["M9", 446.760, 52.000], ["M9", 446.760, 54.000], ["M9", 446.760, 56.000], ["M9", 446.760, 58.000], ["M9", 446.760, 82.000], ["M9", 446.760, 84.000], ["M9", 446.760, 86.000], ["M9", 446.760, 88.000], ["M9", 446.760, 90.000], ["M9", 446.760, 92.000], ["M9", 446.760, 94.000], ["M9", 446.760, 96.000], ["M9", 446.760, 98.000], ["M9", 446.760, 122.000], ["M9", 446.760, 124.000], ["M9", 446.760, 126.000], ["M9", 446.760, 128.000], ["M9", 446.760, 130.000], ["M9", 446.760, 132.000], ["M9", 446.760, 134.000], ["M9", 446.760, 136.000], ["M9", 446.760, 138.000], ["M9", 446.760, 162.000], ["M9", 446.760, 164.000], ["M9", 446.760, 166.000], ["M9", 446.760, 168.000], ["M9", 446.760, 170.000], ["M9", 446.760, 172.000], ["M9", 446.760, 174.000], ["M9", 446.760, 176.000], ["M9", 446.760, 178.000], ["M9", 446.760, 202.000], ["M9", 446.760, 204.000], ["M9", 446.760, 206.000], ["M9", 446.760, 208.000], ["M9", 446.760, 210.000], ["M9", 446.760, 212.000], ["M9", 446.760, 214.000], ["M9", 446.760, 216.000], ["M9", 446.760, 218.000], ["M9", 486.760, 4.000], ["M9", 486.760, 6.000], ["M9", 486.760, 8.000], ["M9", 486.760, 10.000], ["M9", 486.760, 12.000], ["M9", 486.760, 14.000], ["M9", 486.760, 16.000], ["M9", 486.760, 18.000], ["M9", 486.760, 42.000], ["M9", 486.760, 44.000], ["M9", 486.760, 46.000], ["M9", 486.760, 48.000], ["M9", 486.760, 50.000], ["M9", 486.760, 52.000], ["M9", 486.760, 54.000], ["M9", 486.760, 56.000], ["M9", 486.760, 58.000], ["M9", 486.760, 82.000], ["M9", 486.760, 84.000], ["M9", 486.760, 86.000], ["M9", 486.760, 88.000], ["M9", 486.760, 90.000], ["M9", 486.760, 92.000], ["M9", 486.760, 94.000], ["M9", 486.760, 96.000], ["M9", 486.760, 98.000], ["M9", 486.760, 122.000], ["M9", 486.760, 124.000], ["M9", 486.760, 126.000], ["M9", 486.760, 128.000], ["M9", 486.760, 130.000], ["M9", 486.760, 132.000], ["M9", 486.760, 134.000], ["M9", 486.760, 136.000], ["M9", 486.760, 138.000], ["M9", 486.760, 162.000], ["M9", 486.760, 164.000], ["M9", 486.760, 166.000], ["M9", 486.760, 168.000], ["M9", 486.760, 170.000], ["M9", 486.760, 172.000], ["M9", 486.760, 174.000], ["M9", 486.760, 176.000], ["M9", 486.760, 178.000], ["M9", 486.760, 202.000], ["M9", 486.760, 204.000], ["M9", 486.760, 206.000], ["M9", 486.760, 208.000], ["M9", 486.760, 210.000], ["M9", 486.760, 212.000], ["M9", 486.760, 214.000], ["M9", 486.760, 216.000], ["M9", 486.760, 218.000], ["M9", 526.760, 4.000], ["M9", 526.760, 6.000], ["M9", 526.760, 8.000], ["M9", 526.760, 10.000], ["M9", 526.760, 12.000], ["M9", 526.760, 14.000], ["M9", 526.760, 16.000], ["M9", 526.760, 18.000], ["M9", 526.760, 42.000], ["M9", 526.760, 44.000], ["M9", 526.760, 46.000], ["M9", 526.760, 48.000], ["M9", 526.760, 50.000], ["M9", 526.760, 52.000], ["M9", 526.760, 54.000], ["M9", 526.760, 56.000], ["M9", 526.760, 58.000], ["M9", 526.760, 82.000], ["M9", 526.760, 84.000], ["M9", 526.760, 86.000], ["M9", 526.760, 88.000], ["M9", 526.760, 90.000], ["M9", 526.760, 92.000], ["M9", 526.760, 94.000], ["M9", 526.760, 96.000], ["M9", 526.760, 98.000], ["M9", 526.760, 122.000], ["M9", 526.760, 124.000], ["M9", 526.760, 126.000], ["M9", 526.760, 128.000], ["M9", 526.760, 130.000], ["M9", 526.760, 132.000], ["M9", 526.760, 134.000], ["M9", 526.760, 136.000], ["M9", 526.760, 138.000], ["M9", 526.760, 162.000], ["M9", 526.760, 164.000], ["M9", 526.760, 166.000], ["M9", 526.760, 168.000], ["M9", 526.760, 170.000], ["M9", 526.760, 172.000], ["M9", 526.760, 174.000], ["M9", 526.760, 176.000], ["M9", 526.760, 178.000], ["M9", 526.760, 202.000], ["M9", 526.760, 204.000], ["M9", 526.760, 206.000], ["M9", 526.760, 208.000], ["M9", 526.760, 210.000], ["M9", 526.760, 212.000], ["M9", 526.760, 214.000], ["M9", 526.760, 216.000], ["M9", 526.760, 218.000], ["M9", 566.760, 4.000], ["M9", 566.760, 6.000], ["M9", 566.760, 8.000], ["M9", 566.760, 10.000], ["M9", 566.760, 12.000], ["M9", 566.760, 14.000], ["M9", 566.760, 16.000], ["M9", 566.760, 18.000], ["M9", 566.760, 42.000], ["M9", 566.760, 44.000], ["M9", 566.760, 46.000], ["M9", 566.760, 48.000], ["M9", 566.760, 50.000], ["M9", 566.760, 52.000], ["M9", 566.760, 54.000], ["M9", 566.760, 56.000], ["M9", 566.760, 58.000], ["M9", 566.760, 82.000], ["M9", 566.760, 84.000], ["M9", 566.760, 86.000], ["M9", 566.760, 88.000], ["M9", 566.760, 90.000], ["M9", 566.760, 92.000], ["M9", 566.760, 94.000], ["M9", 566.760, 96.000], ["M9", 566.760, 98.000], ["M9", 566.760, 122.000], ["M9", 566.760, 124.000], ["M9", 566.760, 126.000], ["M9", 566.760, 128.000], ["M9", 566.760, 130.000], ["M9", 566.760, 132.000], ["M9", 566.760, 134.000], ["M9", 566.760, 136.000], ["M9", 566.760, 138.000], ["M9", 566.760, 162.000], ["M9", 566.760, 164.000], ["M9", 566.760, 166.000], ["M9", 566.760, 168.000], ["M9", 566.760, 170.000], ["M9", 566.760, 172.000], ["M9", 566.760, 174.000], ["M9", 566.760, 176.000], ["M9", 566.760, 178.000], ["M9", 566.760, 202.000], ["M9", 566.760, 204.000], ["M9", 566.760, 206.000], ["M9", 566.760, 208.000], ["M9", 566.760, 210.000], ["M9", 566.760, 212.000], ["M9", 566.760, 214.000], ["M9", 566.760, 216.000], ["M9", 566.760, 218.000], ["M9", 606.760, 4.000], ["M9", 606.760, 6.000], ["M9", 606.760, 8.000], ["M9", 606.760, 10.000], ["M9", 606.760, 12.000], ["M9", 606.760, 14.000], ["M9", 606.760, 16.000], ["M9", 606.760, 18.000], ["M9", 606.760, 42.000], ["M9", 606.760, 44.000], ["M9", 606.760, 46.000], ["M9", 606.760, 48.000], ["M9", 606.760, 50.000], ["M9", 606.760, 52.000], ["M9", 606.760, 54.000], ["M9", 606.760, 56.000], ["M9", 606.760, 58.000], ["M9", 606.760, 82.000], ["M9", 606.760, 84.000], ["M9", 606.760, 86.000], ["M9", 606.760, 88.000], ["M9", 606.760, 90.000], ["M9", 606.760, 92.000], ["M9", 606.760, 94.000], ["M9", 606.760, 96.000], ["M9", 606.760, 98.000], ["M9", 606.760, 122.000], ["M9", 606.760, 124.000], ["M9", 606.760, 126.000], ["M9", 606.760, 128.000], ["M9", 606.760, 130.000], ["M9", 606.760, 132.000], ["M9", 606.760, 134.000], ["M9", 606.760, 136.000], ["M9", 606.760, 138.000], ["M9", 606.760, 162.000], ["M9", 606.760, 164.000], ["M9", 606.760, 166.000], ["M9", 606.760, 168.000], ["M9", 606.760, 170.000], ["M9", 606.760, 172.000], ["M9", 606.760, 174.000], ["M9", 606.760, 176.000], ["M9", 606.760, 178.000], ["M9", 606.760, 202.000], ["M9", 606.760, 204.000], ["M9", 606.760, 206.000], ["M9", 606.760, 208.000], ["M9", 606.760, 210.000], ["M9", 606.760, 212.000], ["M9", 606.760, 214.000], ["M9", 606.760, 216.000], ["M9", 606.760, 218.000]]
sources.VSS = [["M9", 24.160, 22.000], ["M9", 24.160, 24.000], ["M9", 24.160, 26.000], ["M9", 24.160, 28.000], ["M9", 24.160, 30.000], ["M9", 24.160, 32.000], ["M9", 24.160, 34.000], ["M9", 24.160, 36.000], ["M9", 24.160, 38.000], ["M9", 24.160, 62.000], ["M9", 24.160, 64.000], ["M9", 24.160, 66.000], ["M9", 24.160, 68.000], ["M9", 24.160, 70.000], ["M9", 24.160, 72.000], ["M9", 24.160, 74.000], ["M9", 24.160, 76.000], ["M9", 24.160, 78.000], ["M9", 24.160, 102.000], ["M9", 24.160, 104.000], ["M9", 24.160, 106.000], ["M9", 24.160, 108.000], ["M9", 24.160, 110.000], ["M9", 24.160, 112.000], ["M9", 24.160, 114.000], ["M9", 24.160, 116.000], ["M9", 24.160, 118.000], ["M9", 24.160, 142.000], ["M9", 24.160, 144.000], ["M9", 24.160, 146.000], ["M9", 24.160, 148.000], ["M9", 24.160, 150.000], ["M9", 24.160, 152.000], ["M9", 24.160, 154.000], ["M9", 24.160, 156.000], ["M9", 24.160, 158.000], ["M9", 24.160, 182.000], ["M9", 24.160, 184.000], ["M9", 24.160, 186.000], ["M9", 24.160, 188.000], ["M9", 24.160, 190.000], ["M9", 24.160, 192.000], ["M9", 24.160, 194.000], ["M9", 24.160, 196.000], ["M9", 24.160, 198.000], ["M9", 64.160, 22.000], ["M9", 64.160, 24.000], ["M9", 64.160, 26.000], ["M9", 64.160, 28.000], ["M9", 64.160, 30.000], ["M9", 64.160, 32.000], ["M9", 64.160, 34.000], ["M9", 64.160, 36.000], ["M9", 64.160, 38.000], ["M9", 64.160, 62.000], ["M9", 64.160, 64.000], ["M9", 64.160, 66.000], ["M9", 64.160, 68.000], ["M9", 64.160, 70.000], ["M9", 64.160, 72.000], ["M9", 64.160, 74.000], ["M9", 64.160, 76.000], ["M9", 64.160, 78.000], ["M9", 64.160, 102.000], ["M9", 64.160, 104.000], ["M9", 64.160, 106.000], ["M9", 64.160, 108.000], ["M9", 64.160, 110.000], ["M9", 64.160, 112.000], ["M9", 64.160, 114.000], ["M9", 64.160, 116.000], ["M9", 64.160, 118.000], ["M9", 64.160, 142.000], ["M9", 64.160, 144.000], ["M9", 64.160, 146.000], ["M9", 64.160, 148.000], ["M9", 64.160, 150.000], ["M9", 64.160, 152.000], ["M9", 64.160, 154.000], ["M9", 64.160, 156.000], ["M9", 64.160, 158.000], ["M9", 64.160, 182.000], ["M9", 64.160, 184.000], ["M9", 64.160, 186.000], ["M9", 64.160, 188.000], ["M9", 64.160, 190.000], ["M9", 64.160, 192.000], ["M9", 64.160, 194.000], ["M9", 64.160, 196.000], ["M9", 64.160, 198.000], ["M9", 104.160, 22.000], ["M9", 104.160, 24.000], ["M9", 104.160, 26.000], ["M9", 104.160, 28.000], ["M9", 104.160, 30.000], ["M9", 104.160, 32.000], ["M9", 104.160, 34.000], ["M9", 104.160, 36.000], ["M9", 104.160, 38.000], ["M9", 104.160, 62.000], ["M9", 104.160, 64.000], ["M9", 104.160, 66.000], ["M9", 104.160, 68.000], ["M9", 104.160, 70.000], ["M9", 104.160, 72.000], ["M9", 104.160, 74.000], ["M9", 104.160, 76.000], ["M9", 104.160, 78.000], ["M9", 104.160, 102.000], ["M9", 104.160, 104.000], ["M9", 104.160, 106.000], ["M9", 104.160, 108.000], ["M9", 104.160, 110.000], ["M9", 104.160, 112.000], ["M9", 104.160, 114.000], ["M9", 104.160, 116.000], ["M9", 104.160, 118.000], ["M9", 104.160, 142.000], ["M9", 104.160, 144.000], ["M9", 104.160, 146.000], ["M9", 104.160, 148.000], ["M9", 104.160, 150.000], ["M9", 104.160, 152.000], ["M9", 104.160, 154.000], ["M9", 104.160, 156.000], ["M9", 104.160, 158.000], ["M9", 104.160, 182.000], ["M9", 104.160, 184.000], ["M9", 104.160, 186.000], ["M9", 104.160, 188.000], ["M9", 104.160, 190.000], ["M9", 104.160, 192.000], ["M9", 104.160, 194.000], ["M9", 104.160, 196.000], ["M9", 104.160, 198.000], ["M9", 144.160, 22.000], ["M9", 144.160, 24.000], ["M9", 144.160, 26.000], ["M9", 144.160, 28.000], ["M9", 144.160, 30.000], ["M9", 144.160, 32.000], ["M9", 144.160, 34.000], ["M9", 144.160, 36.000], ["M9", 144.160, 38.000], ["M9", 144.160, 62.000], ["M9", 144.160, 64.000], ["M9", 144.160, 66.000], ["M9", 144.160, 68.000], ["M9", 144.160, 70.000], ["M9", 144.160, 72.000], ["M9", 144.160, 74.000], ["M9", 144.160, 76.000], ["M9", 144.160, 78.000], ["M9", 144.160, 102.000], ["M9", 144.160, 104.000], ["M9", 144.160, 106.000], ["M9", 144.160, 108.000], ["M9", 144.160, 110.000], ["M9", 144.160, 112.000], ["M9", 144.160, 114.000], ["M9", 144.160, 116.000], ["M9", 144.160, 118.000], ["M9", 144.160, 142.000], ["M9", 144.160, 144.000], ["M9", 144.160, 146.000], ["M9", 144.160, 148.000], ["M9", 144.160, 150.000], ["M9", 144.160, 152.000], ["M9", 144.160, 154.000], ["M9", 144.160, 156.000], ["M9", 144.160, 158.000], ["M9", 144.160, 182.000], ["M9", 144.160, 184.000], ["M9", 144.160, 186.000], ["M9", 144.160, 188.000], ["M9", 144.160, 190.000], ["M9", 144.160, 192.000], ["M9", 144.160, 194.000], ["M9", 144.160, 196.000], ["M9", 144.160, 198.000], ["M9", 184.160, 22.000], ["M9", 184.160, 24.000], ["M9", 184.160, 26.000], ["M9", 184.160, 28.000], ["M9", 184.160, 30.000], ["M9", 184.160, 32.000], ["M9", 184.160, 34.000], ["M9", 184.160, 36.000], ["M9", 184.160, 38.000], ["M9", 184.160, 62.000], ["M9", 184.160, 64.000], ["M9", 184.160, 66.000], ["M9", 184.160, 68.000], ["M9", 184.160, 70.000], ["M9", 184.160, 72.000], ["M9", 184.160, 74.000], ["M9", 184.160, 76.000], ["M9", 184.160, 78.000], ["M9", 184.160, 102.000], ["M9", 184.160, 104.000], ["M9", 184.160, 106.000], ["M9", 184.160, 108.000], ["M9", 184.160, 110.000], ["M9", 184.160, 112.000], ["M9", 184.160, 114.000], ["M9", 184.160, 116.000], ["M9", 184.160, 118.000], ["M9", 184.160, 142.000], ["M9", 184.160, 144.000], ["M9", 184.160, 146.000], ["M9", 184.160, 148.000], ["M9", 184.160, 150.000], ["M9", 184.160, 152.000], ["M9", 184.160, 154.000], ["M9", 184.160, 156.000], ["M9", 184.160, 158.000], ["M9", 184.160, 182.000], ["M9", 184.160, 184.000], ["M9", 184.160, 186.000], ["M9", 184.160, 188.000], ["M9", 184.160, 190.000], ["M9", 184.160, 192.000], ["M9", 184.160, 194.000], ["M9", 184.160, 196.000], ["M9", 184.160, 198.000], ["M9", 224.160, 22.000], ["M9", 224.160, 24.000], ["M9", 224.160, 26.000], ["M9", 224.160, 28.000], ["M9", 224.160, 30.000], ["M9", 224.160, 32.000], ["M9", 224.160, 34.000], ["M9", 224.160, 36.000], ["M9", 224.160, 38.000], ["M9", 224.160, 62.000], ["M9", 224.160, 64.000], ["M9", 224.160, 66.000], ["M9", 224.160, 68.000], ["M9", 224.160, 70.000], ["M9", 224.160, 72.000], ["M9", 224.160, 74.000], ["M9", 224.160, 76.000], ["M9", 224.160, 78.000], ["M9", 224.160, 102.000], ["M9", 224.160, 104.000], ["M9", 224.160, 106.000], ["M9", 224.160, 108.000], ["M9", 224.160, 110.000], ["M9", 224.160, 112.000], ["M9", 224.160, 114.000], ["M9", 224.160, 116.000], ["M9", 224.160, 118.000], ["M9", 224.160, 142.000], ["M9", 224.160, 144.000], ["M9", 224.160, 146.000], ["M9", 224.160, 148.000], ["M9", 224.160, 150.000], ["M9", 224.160, 152.000], ["M9", 224.160, 154.000], ["M9", 224.160, 156.000], ["M9", 224.160, 158.000], ["M9", 224.160, 182.000], ["M9", 224.160, 184.000], ["M9", 224.160, 186.000], ["M9", 224.160, 188.000], ["M9", 224.160, 190.000], ["M9", 224.160, 192.000], ["M9", 224.160, 194.000], ["M9", 224.160, 196.000], ["M9", 224.160, 198.000], ["M9", 264.160, 22.000], ["M9", 264.160, 24.000], ["M9", 264.160, 26.000], ["M9", 264.160, 28.000], ["M9", 264.160, 30.000], ["M9", 264.160, 32.000], ["M9", 264.160, 34.000], ["M9", 264.160, 36.000], ["M9", 264.160, 38.000], ["M9", 264.160, 62.000], ["M9", 264.160, 64.000], ["M9", 264.160, 66.000], ["M9", 264.160, 68.000], ["M9", 264.160, 70.000], ["M9", 264.160, 72.000], ["M9", 264.160, 74.000], ["M9", 264.160, 76.000], ["M9", 264.160, 78.000], ["M9", 264.160, 102.000], ["M9", 264.160, 104.000], ["M9", 264.160, 106.000], ["M9", 264.160, 108.000], ["M9", 264.160, 110.000], ["M9", 264.160, 112.000], ["M9", 264.160, 114.000], ["M9", 264.160, 116.000], ["M9", 264.160, 118.000], ["M9", 264.160, 142.000], ["M9", 264.160, 144.000], ["M9", 264.160, 146.000], ["M9", 264.160, 148.000], ["M9", 264.160, 150.000], ["M9", 264.160, 152.000], ["M9", 264.160, 154.000], ["M9", 264.160, 156.000], ["M9", 264.160, 158.000], ["M9", 264.160, 182.000], ["M9", 264.160, 184.000], ["M9", 264.160, 186.000], ["M9", 264.160, 188.000], ["M9", 264.160, 190.000], ["M9", 264.160, 192.000], ["M9", 264.160, 194.000], ["M9", 264.160, 196.000], ["M9", 264.160, 198.000], ["M9", 304.160, 22.000], ["M9", 304.160, 24.000], ["M9", 304.160, 26.000], ["M9", 304.160, 28.000], ["M9", 304.160, 30.000], ["M9", 304.160, 32.000], ["M9", 304.160, 34.000], ["M9", 304.160, 36.000], ["M9", 304.160, 38.000], ["M9", 304.160, 62.000], ["M9", 304.160, 64.000], ["M9", 304.160, 66.000], ["M9", 304.160, 68.000], ["M9", 304.160, 70.000], ["M9", 304.160, 72.000], ["M9", 304.160, 74.000], ["M9", 304.160, 76.000], ["M9", 304.160, 78.000], ["M9", 304.160, 102.000], ["M9", 304.160, 104.000], ["M9", 304.160, 106.000], ["M9", 304.160, 108.000], ["M9", 304.160, 110.000], ["M9", 304.160, 112.000], ["M9", 304.160, 114.000], ["M9", 304.160, 116.000], ["M9", 304.160, 118.000], ["M9", 304.160, 142.000], ["M9", 304.160, 144.000], ["M9", 304.160, 146.000], ["M9", 304.160, 148.000], ["M9", 304.160, 150.000], ["M9", 304.160, 152.000], ["M9", 304.160, 154.000], ["M9", 304.160, 156.000], ["M9", 304.160, 158.000], ["M9", 304.160, 182.000], ["M9", 304.160, 184.000], ["M9", 304.160, 186.000], ["M9", 304.160, 188.000], ["M9", 304.160, 190.000], ["M9", 304.160, 192.000], ["M9", 304.160, 194.000], ["M9", 304.160, 196.000], ["M9", 304.160, 198.000], ["M9", 344.160, 22.000], ["M9", 344.160, 24.000], ["M9", 344.160, 26.000], ["M9", 344.160, 28.000], ["M9", 344.160, 30.000], ["M9", 344.160, 32.000], ["M9", 344.160, 34.000], ["M9", 344.160, 36.000], ["M9", 344.160, 38.000], ["M9", 344.160, 62.000], ["M9", 344.160, 64.000], ["M9", 344.160, 66.000], ["M9", 344.160, 68.000], ["M9", 344.160, 70.000], ["M9", 344.160, 72.000], ["M9", 344.160, 74.000], ["M9", 344.160, 76.000], ["M9", 344.160, 78.000], ["M9", 344.160, 102.000], ["M9", 344.160, 104.000], ["M9", 344.160, 106.000], ["M9", 344.160, 108.000], ["M9", 344.160, 110.000], ["M9", 344.160, 112.000], ["M9", 344.160, 114.000], ["M9", 344.160, 116.000], ["M9", 344.160, 118.000], ["M9", 344.160, 142.000], ["M9", 344.160, 144.000], ["M9", 344.160, 146.000], ["M9", 344.160, 148.000], ["M9", 344.160, 150.000], ["M9", 344.160, 152.000], ["M9", 344.160, 154.000], ["M9", 344.160, 156.000], ["M9", 344.160, 158.000], ["M9", 344.160, 182.000], ["M9", 344.160, 184.000], ["M9", 344.160, 186.000], ["M9", 344.160, 188.000], ["M9", 344.160, 190.000], ["M9", 344.160, 192.000], ["M9", 344.160, 194.000], ["M9", 344.160, 196.000], ["M9", 344.160, 198.000], ["M9", 384.160, 22.000], ["M9", 384.160, 24.000], ["M9", 384.160, 26.000], ["M9", 384.160, 28.000], ["M9", 384.160, 30.000], ["M9", 384.160, 32.000], ["M9", 384.160, 34.000], ["M9", 384.160, 36.000], ["M9", 384.160, 38.000], ["M9", 384.160, 62.000], ["M9", 384.160, 64.000], ["M9", 384.160, 66.000], ["M9", 384.160, 68.000], ["M9", 384.160, 70.000], ["M9", 384.160, 72.000], ["M9", 384.160, 74.000], ["M9", 384.160, 76.000], ["M9", 384.160, 78.000], ["M9", 384.160, 102.000], ["M9", 384.160, 104.000], ["M9", 384.160, 106.000], ["M9", 384.160, 108.000], ["M9", 384.160, 110.000], ["M9", 384.160, 112.000], ["M9", 384.160, 114.000], ["M9", 384.160, 116.000], ["M9", 384.160, 118.000], ["M9", 384.160, 142.000], ["M9", 384.160, 144.000], ["M9", 384.160, 146.000], ["M9", 384.160, 148.000], ["M9", 384.160, 150.000], ["M9", 384.160, 152.000], ["M9", 384.160, 154.000], ["M9", 384.160, 156.000], ["M9", 384.160, 158.000], ["M9", 384.160, 182.000], ["M9", 384.160, 184.000], ["M9", 384.160, 186.000], ["M9", 384.160, 188.000], ["M9", 384.160, 190.000], ["M9", 384.160, 192.000], ["M9", 384.160, 194.000], ["M9", 384.160, 196.000], ["M9", 384.160, 198.000], ["M9", 424.160, 22.000], ["M9", 424.160, 24.000], ["M9", 424.160, 26.000], ["M9", 424.160, 28.000], ["M9", 424.160, 30.000], ["M9", 424.160, 32.000], ["M9", 424.160, 34.000], ["M9", 424.160, 36.000], ["M9", 424.160, 38.000], ["M9", 424.160, 62.000], ["M9", 424.160, 64.000], ["M9", 424.160, 66.000], ["M9", 424.160, 68.000], ["M9", 424.160, 70.000], ["M9", 424.160, 72.000], ["M9", 424.160, 74.000], ["M9", 424.160, 76.000], ["M9", 424.160, 78.000], ["M9", 424.160, 102.000], ["M9", 424.160, 104.000], ["M9", 424.160, 106.000], ["M9", 424.160, 108.000], ["M9", 424.160, 110.000], ["M9", 424.160, 112.000], ["M9", 424.160, 114.000], ["M9", 424.160, 116.000], ["M9", 424.160, 118.000], ["M9", 424.160, 142.000], ["M9", 424.160, 144.000], ["M9", 424.160, 146.000], ["M9", 424.160, 148.000], ["M9", 424.160, 150.000], ["M9", 424.160, 152.000], ["M9", 424.160, 154.000], ["M9", 424.160, 156.000], ["M9", 424.160, 158.000], ["M9", 424.160, 182.000], ["M9", 424.160, 184.000], ["M9", 424.160, 186.000], ["M9", 424.160, 188.000], ["M9", 424.160, 190.000], ["M9", 424.160, 192.000], ["M9", 424.160, 194.000], ["M9", 424.160, 196.000], ["M9", 424.160, 198.000], ["M9", 464.160, 22.000], ["M9", 464.160, 24.000], ["M9", 464.160, 26.000], ["M9", 464.160, 28.000], ["M9", 464.160, 30.000], ["M9", 464.160, 32.000], ["M9", 464.160, 34.000], ["M9", 464.160, 36.000], ["M9", 464.160, 38.000], ["M9", 464.160, 62.000], ["M9", 464.160, 64.000], ["M9", 464.160, 66.000], ["M9", 464.160, 68.000], ["M9", 464.160, 70.000], ["M9", 464.160, 72.000], ["M9", 464.160, 74.000], ["M9", 464.160, 76.000], ["M9", 464.160, 78.000], ["M9", 464.160, 102.000], ["M9", 464.160, 104.000], ["M9", 464.160, 106.000], ["M9", 464.160, 108.000], ["M9", 464.160, 110.000], ["M9", 464.160, 112.000], ["M9", 464.160, 114.000], ["M9", 464.160, 116.000], ["M9", 464.160, 118.000], ["M9", 464.160, 142.000], ["M9", 464.160, 144.000], ["M9", 464.160, 146.000], ["M9", 464.160, 148.000], ["M9", 464.160, 150.000], ["M9", 464.160, 152.000], ["M9", 464.160, 154.000], ["M9", 464.160, 156.000], ["M9", 464.160, 158.000], ["M9", 464.160, 182.000], ["M9", 464.160, 184.000], ["M9", 464.160, 186.000], ["M9", 464.160, 188.000], ["M9", 464.160, 190.000], ["M9", 464.160, 192.000], ["M9", 464.160, 194.000], ["M9", 464.160, 196.000], ["M9", 464.160, 198.000], ["M9", 504.160, 22.000], ["M9", 504.160, 24.000], ["M9", 504.160, 26.000], ["M9", 504.160, 28.000], ["M9", 504.160, 30.000], ["M9", 504.160, 32.000], ["M9", 504.160, 34.000], ["M9", 504.160, 36.000], ["M9", 504.160, 38.000], ["M9", 504.160, 62.000], ["M9", 504.160, 64.000], ["M9", 504.160, 66.000], ["M9", 504.160, 68.000], ["M9", 504.160, 70.000], ["M9", 504.160, 72.000], ["M9", 504.160, 74.000], ["M9", 504.160, 76.000], ["M9", 504.160, 78.000], ["M9", 504.160, 102.000], ["M9", 504.160, 104.000], ["M9", 504.160, 106.000], ["M9", 504.160, 108.000], ["M9", 504.160, 110.000], ["M9", 504.160, 112.000], ["M9", 504.160, 114.000], ["M9", 504.160, 116.000], ["M9", 504.160, 118.000], ["M9", 504.160, 142.000], ["M9", 504.160, 144.000], ["M9", 504.160, 146.000], ["M9", 504.160, 148.000], ["M9", 504.160, 150.000], ["M9", 504.160, 152.000], ["M9", 504.160, 154.000], ["M9", 504.160, 156.000], ["M9", 504.160, 158.000], ["M9", 504.160, 182.000], ["M9", 504.160, 184.000], ["M9", 504.160, 186.000], ["M9", 504.160, 188.000], ["M9", 504.160, 190.000], ["M9", 504.160, 192.000], ["M9", 504.160, 194.000], ["M9", 504.160, 196.000], ["M9", 504.160, 198.000], ["M9", 544.160, 22.000], ["M9", 544.160, 24.000], ["M9", 544.160, 26.000], ["M9", 544.160, 28.000], ["M9", 544.160, 30.000], ["M9", 544.160, 32.000], ["M9", 544.160, 34.000], ["M9", 544.160, 36.000], ["M9", 544.160, 38.000], ["M9", 544.160, 62.000], ["M9", 544.160, 64.000], ["M9", 544.160, 66.000], ["M9", 544.160, 68.000], ["M9", 544.160, 70.000], ["M9", 544.160, 72.000], ["M9", 544.160, 74.000], ["M9", 544.160, 76.000], ["M9", 544.160, 78.000], ["M9", 544.160, 102.000], ["M9", 544.160, 104.000], ["M9", 544.160, 106.000], ["M9", 544.160, 108.000], ["M9", 544.160, 110.000], ["M9", 544.160, 112.000], ["M9", 544.160, 114.000], ["M9", 544.160, 116.000], ["M9", 544.160, 118.000], ["M9", 544.160, 142.000], ["M9", 544.160, 144.000], ["M9", 544.160, 146.000], ["M9", 544.160, 148.000], ["M9", 544.160, 150.000], ["M9", 544.160, 152.000], ["M9", 544.160, 154.000], ["M9", 544.160, 156.000], ["M9", 544.160, 158.000], ["M9", 544.160, 182.000], ["M9", 544.160, 184.000], ["M9", 544.160, 186.000], ["M9", 544.160, 188.000], ["M9", 544.160, 190.000], ["M9", 544.160, 192.000], ["M9", 544.160, 194.000], ["M9", 544.160, 196.000], ["M9", 544.160, 198.000], ["M9", 584.160, 22.000], ["M9", 584.160, 24.000], ["M9", 584.160, 26.000], ["M9", 584.160, 28.000], ["M9", 584.160, 30.000], ["M9", 584.160, 32.000], ["M9", 584.160, 34.000], ["M9", 584.160, 36.000], ["M9", 584.160, 38.000], ["M9", 584.160, 62.000], ["M9", 584.160, 64.000], ["M9", 584.160, 66.000], ["M9", 584.160, 68.000], ["M9", 584.160, 70.000], ["M9", 584.160, 72.000], ["M9", 584.160, 74.000], ["M9", 584.160, 76.000], ["M9", 584.160, 78.000], ["M9", 584.160, 102.000], ["M9", 584.160, 104.000], ["M9", 584.160, 106.000], ["M9", 584.160, 108.000], ["M9", 584.160, 110.000], ["M9", 584.160, 112.000], ["M9", 584.160, 114.000], ["M9", 584.160, 116.000], ["M9", 584.160, 118.000], ["M9", 584.160, 142.000], ["M9", 584.160, 144.000], ["M9", 584.160, 146.000], ["M9", 584.160, 148.000], ["M9", 584.160, 150.000], ["M9", 584.160, 152.000], ["M9", 584.160, 154.000], ["M9", 584.160, 156.000], ["M9", 584.160, 158.000], ["M9", 584.160, 182.000], ["M9", 584.160, 184.000], ["M9", 584.160, 186.000], ["M9", 584.160, 188.000], ["M9", 584.160, 190.000], ["M9", 584.160, 192.000], ["M9", 584.160, 194.000], ["M9", 584.160, 196.000], ["M9", 584.160, 198.000], ["M9", 624.160, 22.000], ["M9", 624.160, 24.000], ["M9", 624.160, 26.000], ["M9", 624.160, 28.000], ["M9", 624.160, 30.000], ["M9", 624.160, 32.000], ["M9", 624.160, 34.000], ["M9", 624.160, 36.000], ["M9", 624.160, 38.000], ["M9", 624.160, 62.000], ["M9", 624.160, 64.000], ["M9", 624.160, 66.000], ["M9", 624.160, 68.000], ["M9", 624.160, 70.000], ["M9", 624.160, 72.000], ["M9", 624.160, 74.000], ["M9", 624.160, 76.000], ["M9", 624.160, 78.000], ["M9", 624.160, 102.000], ["M9", 624.160, 104.000], ["M9", 624.160, 106.000], ["M9", 624.160, 108.000], ["M9", 624.160, 110.000], ["M9", 624.160, 112.000], ["M9", 624.160, 114.000], ["M9", 624.160, 116.000], ["M9", 624.160, 118.000], ["M9", 624.160, 142.000], ["M9", 624.160, 144.000], ["M9", 624.160, 146.000], ["M9", 624.160, 148.000], ["M9", 624.160, 150.000], ["M9", 624.160, 152.000], ["M9", 624.160, 154.000], ["M9", 624.160, 156.000], ["M9", 624.160, 158.000], ["M9", 624.160, 182.000], ["M9", 624.160, 184.000], ["M9", 624.160, 186.000], ["M9", 624.160, 188.000], ["M9", 624.160, 190.000], ["M9", 624.160, 192.000], ["M9", 624.160, 194.000], ["M9", 624.160, 196.000], ["M9", 624.160, 198.000]]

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
scheme = "other"
from = ["scan_in"]
to = ["u_copy.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "scan_en is low in mode func, so a partition's scan input reaches no flop's state; the setup false path that makes these inputs asynchronous here rests on scripts/scan_paths.py, and mode shift times the paths"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and passes a two-flop synchronizer"
