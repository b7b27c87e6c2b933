#!/bin/bash
# four-state poppy run of the top's RTL from power-up; a --replace FILE stands in for the RTL file of its name
set -euo pipefail

out=$1
shift
replacements=()
design=design.json
bench=tb
while [ $# -gt 0 ]; do
  case $1 in
    --replace) replacements+=("$2"); shift 2 ;;
    --design) design=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    *) echo "xcheck: unknown option $1"; exit 2 ;;
  esac
done
threads=${THREADS:-3}
python=${PYTHON:-python3}
cells=build/checks/cells
mkdir -p "$out"
rm -f "$out/sim.log"
tools/kit_cells.sh "$cells"

# the design's RTL as the sign-off configuration lists it, the kit's clock gate and the macro models
$python -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$out/rtl.f"
for file in "${replacements[@]}"; do
  name=$(basename "$file")
  grep -q "/$name\$" "$out/rtl.f" || { echo "xcheck: $name is not an RTL file"; exit 2; }
  sed -i "s|^.*/$name\$|$file|" "$out/rtl.f"
done
{
  echo "$cells/primitives.v"
  echo "$cells/L_asap7sc7p5t_SEQ_RVT_TT_220101.v"
  cat "$out/rtl.f"
  ls macros/*.v
  echo "$bench/xcheck/xcheck_tb.sv"
} > "$out/files.f"

status=0
poppy sim -f "$out/files.f" --top xcheck_tb -nospecify --threads "$threads" --build-threads "$threads" \
  > "$out/sim.log" 2>&1 || status=1
grep "^xcheck" "$out/sim.log" || true
grep -q "^XCHECK PASS" "$out/sim.log" || status=1
if [ $status -ne 0 ]; then
  echo "xcheck: FAIL (see $out/sim.log)"
else
  echo "xcheck: PASS"
fi
exit $status
