#!/bin/sh
# eqcheck of a level's last netlist against its RTL, in functional mode (scan_en held at 0).
# usage: tools/equivalence.sh LEVEL NETLIST STAGES "MACROS" "BOXES" RTL..
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below.
set -e
level=$1 netlist=$2 stages=$3 macros=$4 boxes=$5
shift 5
libdir=$PLATFORM_DIR/lib/NLDM
work=$(realpath build)/$level/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for flavour in LVT RVT SLVT; do
  for lib in "$libdir"/asap7sc7p5t_AO_${flavour}_SS_nldm_*.lib.gz "$libdir"/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_*.lib.gz \
             "$libdir"/asap7sc7p5t_OA_${flavour}_SS_nldm_*.lib.gz "$libdir"/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib \
             "$libdir"/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_*.lib.gz; do
    libs="$libs $lib"
  done
done
for macro in $macros; do libs="$libs $libdir/$macro.lib"; done

lib_args=""
for lib in $libs; do lib_args="$lib_args --lib $lib"; done
box_args=""
for box in $boxes; do box_args="$box_args --blackbox $box"; done

# the reference: the RTL without the scan outputs, which the RTL ties low and the layout stitches
gatesyn ref --top "$level" $lib_args $box_args --remove-port scan_out --ignore-assertions \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# the netlist, with scan_out taken off its port list and declarations
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\b", "", text, count=1)
text = re.sub(r"\n\s*output\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"\n  wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

liberty=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
