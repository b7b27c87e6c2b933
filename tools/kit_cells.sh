#!/bin/bash
# poppy models of the ASAP7 cells of every threshold flavour, renamed from the kit's RVT files, primitives once
set -euo pipefail

cells=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -s "$cells/primitives.v" ] && exit 0
mkdir -p "$cells"
awk '/^primitive/ { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1 }
     /^primitive/, /^endprimitive/ { if (keep) print }' "$kit"/asap7sc7p5t_*.v > "$cells/primitives.v.part"
for flavour in R L SL; do
  for file in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    awk '/^primitive/, /^endprimitive/ { next } { print }' "$file" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$cells/${flavour}_$(basename "$file")"
  done
done
mv "$cells/primitives.v.part" "$cells/primitives.v"
