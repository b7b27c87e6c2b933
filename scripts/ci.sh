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
  step model-tests python3 -m pytest -q model/tests
  step signoff-hpm_top signoff run signoff/hpm_top.toml --only "$top_checks" -j 4 --out build/ci/signoff/hpm_top
  for level in hpm_slice hpm_copy; do
    step "signoff-$level" signoff run "signoff/$level.toml" --only "$partition_checks" -j 4 --out "build/ci/signoff/$level"
  done
  step figures python3 scripts/figures.py build/ci/signoff/hpm_top

  step xcheck make xcheck
  echo "$passed $failed ${failures[*]}" > build/ci/function.result
}

# the same for release 1.1, on the patched sources
eco1_function_checks() {
  passed=0
  failed=0
  failures=()
  step eco1-model-tests python3 -m pytest -q build/eco1/src/model/tests
  step signoff-hpm_top_eco1 signoff run signoff/hpm_top_eco1.toml --only "$top_checks" -j 4 \
    --out build/ci/signoff/hpm_top_eco1
  step signoff-hpm_slice_eco1 signoff run signoff/hpm_slice_eco1.toml --only "$partition_checks" -j 4 \
    --out build/ci/signoff/hpm_slice_eco1
  step eco1-xcheck make eco1-xcheck
  step mutant-proofs make mutant-proofs
  echo "$passed $failed ${failures[*]}" > build/ci/eco1_function.result
}

# release 1.2's testbench (release 1.1's with two more runs) on release 1.1's RTL; its coverage and mutants run
# in make signoff
spare_function_checks() {
  passed=0
  failed=0
  failures=()
  step signoff-hpm_top_spare signoff run signoff/hpm_top_spare.toml --only lock,design,bench -j 2 \
    --out build/ci/signoff/hpm_top_spare
  echo "$passed $failed ${failures[*]}" > build/ci/spare_function.result
}

# release 1.2's spare stage on release 1.1's layouts and the spare inventory, beside the last checks of the
# layout lane
spare_checks() {
  passed=0
  failed=0
  failures=()
  step spare-layout make spare-layout
  step spare-inventory make spare-inventory
  echo "$passed $failed ${failures[*]}" > build/ci/spare.result
}

# the checks before routing, which read only the placed databases of release 1.0
early_checks() {
  passed=0
  failed=0
  failures=()
  for level in hpm_slice hpm_copy hpm_top; do
    step "early-$level" make "$level-early"
  done
  echo "$passed $failed ${failures[*]}" > build/ci/early.result
}

# the hand-off views of both releases and their comparison with flat timing, beside the last checks
handoff_checks() {
  passed=0
  failed=0
  failures=()
  step handoff-compare make handoff-compare
  echo "$passed $failed ${failures[*]}" > build/ci/handoff.result
}

# the ECO's patches are applied before the testbench checks start, which read the patched sources
step eco1-src make eco1-src
step spare-src make spare-src

# the testbench checks of both releases run beside the layout flow, on their own cores
function_checks > build/ci/function.out 2>&1 &
function_pid=$!
eco1_function_checks > build/ci/eco1_function.out 2>&1 &
eco1_function_pid=$!
spare_function_checks > build/ci/spare_function.out 2>&1 &
spare_function_pid=$!

# layout at full size: partitions first, then the top
step flow-hpm_slice make hpm_slice
step flow-hpm_copy make hpm_copy
step flow-hpm_top make hpm_top
step eco1-synth make eco1-synth
step eco1-layout make eco1-layout
# the layout lane's flows are done: the early checks take a lane of their own from here
early_checks > build/ci/early.out 2>&1 &
early_pid=$!
spare_checks > build/ci/spare.out 2>&1 &
spare_pid=$!
for level in hpm_slice hpm_copy hpm_top; do
  step "floorplan-$level" make "$level-check"
  step "equivalence-$level" make "$level-equivalence"
done
# by now the testbench lanes are ending and their cores come free; the hand-off reads only final
# layouts, which no later step writes
handoff_checks > build/ci/handoff.out 2>&1 &
handoff_pid=$!
step floorplan-check-fails make test-check-floorplan
step scan-paths make scan-paths
step scan make scan
step layout-figures make layout-figures
step flat-timing make flat-timing
step clock-report make clock-report
step eco1-scan make eco1-scan
step eco1-flat-timing make eco1-flat-timing
step eco1-clock-report make eco1-clock-report
step own-checks-fail make test-checks

for lane in function eco1_function spare_function early spare handoff; do
  case $lane in
    function) wait "$function_pid" ;;
    eco1_function) wait "$eco1_function_pid" ;;
    spare_function) wait "$spare_function_pid" ;;
    spare) wait "$spare_pid" ;;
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
