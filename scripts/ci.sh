#!/bin/bash
# every step runs even after a failure, and the last line counts the steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# every make call at one thread count, since the count is an input of each layout stage
export THREADS=8
top_checks=${CI_TOP_CHECKS:-lock,design,bench,coverage,mutants}
partition_checks=${CI_PARTITION_CHECKS:-lock,design,bench}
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

function_checks() {
  passed=0
  failed=0
  failures=()
  step model-tests python3 -m pytest -q build/src/model/tests
  step signoff-hpm_top signoff run signoff/hpm_top.toml --only "$top_checks" -j 4 --out build/ci/signoff/hpm_top
  for level in hpm_slice hpm_copy; do
    step "signoff-$level" signoff run "signoff/$level.toml" --only "$partition_checks" -j 4 --out "build/ci/signoff/$level"
  done
  step figures python3 scripts/figures.py build/ci/signoff/hpm_top
  step xcheck make spare-xcheck
  step mutant-proofs make mutant-proofs
  echo "$passed $failed ${failures[*]}" > build/ci/function.result
}

# the checks before routing, which read only the placed databases
early_checks() {
  passed=0
  failed=0
  failures=()
  for level in hpm_slice hpm_copy hpm_top; do
    step "early-$level" make "$level-early"
  done
  echo "$passed $failed ${failures[*]}" > build/ci/early.result
}

# the hand-off views and their comparison with flat timing, beside the last checks
handoff_checks() {
  passed=0
  failed=0
  failures=()
  step handoff-compare make spare-handoff-compare
  echo "$passed $failed ${failures[*]}" > build/ci/handoff.result
}

# the patches are applied before the testbench checks start, which read the patched sources
step src make src

# the testbench checks run beside the layout flow, on their own cores
function_checks > build/ci/function.out 2>&1 &
function_pid=$!

# layout at full size: partitions first, then the top, then the spare stage
step flow-hpm_slice make hpm_slice
step flow-hpm_copy make hpm_copy
step flow-hpm_top make hpm_top
# the layout lane's flows are done: the early checks take a lane of their own from here
early_checks > build/ci/early.out 2>&1 &
early_pid=$!
step spare-layout make spare-layout
step spare-inventory make spare-inventory
for level in hpm_slice hpm_copy hpm_top; do
  step "floorplan-$level" make "$level-check"
  step "equivalence-$level" make "$level-equivalence"
done
# by now the testbench lane is ending and its cores come free; the hand-off reads only final layouts, which
# no later step writes
handoff_checks > build/ci/handoff.out 2>&1 &
handoff_pid=$!
step floorplan-check-fails make test-check-floorplan
step scan-paths make scan-paths
step scan make spare-scan
step layout-figures make spare-layout-figures
step flat-timing make spare-flat-timing
step clock-report make spare-clock-report
step memory-derate make memory-derate
step own-checks-fail make test-checks

for lane in function early handoff; do
  case $lane in
    function) wait "$function_pid" ;;
    early) wait "$early_pid" ;;
    handoff) wait "$handoff_pid" ;;
  esac
  cat "build/ci/$lane.out"
  lane_passed=
  lane_failed=
  lane_failures=
  read -r lane_passed lane_failed lane_failures < "build/ci/$lane.result" || true
  passed=$((passed + ${lane_passed:-0}))
  failed=$((failed + ${lane_failed:-1}))
  failures+=(${lane_failures:-})
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
