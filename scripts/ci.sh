#!/bin/bash
# every step runs even after a failure, and the last line counts the steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
checks=${CI_CHECKS:-lock,design,bench}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# function: reference model, then the testbench at each level
step model-tests python3 -m pytest -q model/tests
for level in hpm_slice hpm_copy hpm_top; do
  step "signoff-$level" signoff run "signoff/$level.toml" --only "$checks" -j 4 --out "build/ci/signoff/$level"
done

# layout: partitions side by side, then the top
step place-partitions make -j 2 hpm_slice-place hpm_copy-place THREADS=4
step place-top make hpm_top-place THREADS=8
for level in hpm_slice hpm_copy hpm_top; do
  step "early-$level" signoff run "signoff/$level.toml" --early "build/$level/place/$level.def" -j 4 --out "build/ci/early/$level"
  step "floorplan-$level" make check-floorplan LEVEL=$level
  step "equivalence-$level" make equivalence LEVEL=$level
done
step floorplan-check-fails make test-check-floorplan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
