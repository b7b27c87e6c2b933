#!/bin/bash
# scan shift of a placed level in poppy, four-state, with the kit's cell models and no timing
set -euo pipefail

level=$1
out=$2
shift 2
netlist=build/$level/place/$level.v
order=build/$level/place/scan_chains.tsv
partitions=()
bench=tb
if [ "$level" = hpm_top ]; then
  partitions=(hpm_slice=build/hpm_slice/place/hpm_slice.v:build/hpm_slice/place/scan_chains.tsv
              hpm_copy=build/hpm_copy/place/hpm_copy.v:build/hpm_copy/place/scan_chains.tsv)
fi
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --order) order=$2; shift 2 ;;
    --partition)
      kept=()
      for item in "${partitions[@]}"; do
        [ "${item%%=*}" = "${2%%=*}" ] || kept+=("$item")
      done
      partitions=("${kept[@]}" "$2")
      shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    *) echo "scan shift: unknown option $1"; exit 2 ;;
  esac
done
threads=${THREADS:-3}
python=${PYTHON:-python3}
cells=build/checks/cells
mkdir -p "$out" "$cells"
rm -f "$out/chains.mem" "$out/sim.log"

# chain table from the netlist; a missing chain order still lets the simulation run, and fails at the end
status=0
partition_options=()
for item in "${partitions[@]}"; do
  partition_options+=(--partition "$item")
done
$python scripts/scan_chains.py "$level" "$netlist" "$order" "$out" "${partition_options[@]}" \
  | tee "$out/chains.log" || status=1
[ -s "$out/chains.mem" ] || { echo "scan shift: no chain table"; exit 1; }

tools/kit_cells.sh "$cells"

files=("$cells"/primitives.v "$cells"/R_*.v "$cells"/L_*.v "$cells"/SL_*.v macros/*.v
       "$bench/scan/scan_shift_check.sv" "$bench/scan/scan_tb_$level.sv" "$netlist")
for item in "${partitions[@]}"; do
  path=${item#*=}
  files+=("${path%%:*}")
done
printf '%s\n' "${files[@]}" > "$out/files.f"

poppy sim -f "$out/files.f" --top "scan_tb_$level" -nospecify --timescale 1ns/1ps --threads "$threads" \
  --build-threads "$threads" "+chains=$out/chains.mem" > "$out/sim.log" 2>&1 || status=1
grep "^scan shift" "$out/sim.log" | tail -n 60 || true
grep -q "^SCAN SHIFT PASS" "$out/sim.log" || status=1
if [ $status -ne 0 ]; then
  echo "scan shift $level: FAIL (see $out/sim.log and $out/chains.log)"
else
  echo "scan shift $level: PASS"
fi
exit $status
