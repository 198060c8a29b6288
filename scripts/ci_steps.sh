#!/usr/bin/env bash
# Checks that every landing must pass; one line per step and a closing count.
# The two function checks and the flow run side by side, 4 threads each.
set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-4}
mkdir -p build/ci
rm -f build/ci/*.status

# run_step NAME COMMAND...: log to build/ci/NAME.log, verdict to NAME.status
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "PASS $((SECONDS - start))" >"build/ci/$name.status"
  else
    echo "FAIL $((SECONDS - start))" >"build/ci/$name.status"
    return 1
  fi
}

# A partial sign-off run passes when its verdict line is PASS, PARTIAL or OPEN.
signoff_partial() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  rm -f "$log"
  [ "$status" -eq 0 ] && [[ $verdict =~ ^SIGNOFF\ (PASS|PARTIAL|OPEN) ]]
}

# The slice's one goal is its die area, which needs a layout.
function_slice() {
  run_step function-slice signoff_partial signoff/vtc_slice.toml -j "$JOBS" \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-vtc_slice
}

function_top() {
  run_step function-top signoff_partial signoff/vtc_top.toml -j "$JOBS" \
    --only lock,design,bench,coverage,mutants,goals --out build/signoff/ci-function-vtc_top
}

# The slice is the main partition. Its flow stops after global placement, and
# the top is only synthesized, on views of that slice, for its early run. The
# top's layout belongs to make signoff.
flow_group() {
  run_step floorplan-rules-bad-case make check-floorplan-bad
  run_step own-checks-bad-cases make checks-bad
  run_step slice-global-place make slice-global-place || return 0
  run_step placed-check-bad-case make slice-global-place-bad
  run_step reset-sim make check-reset
  run_step early-slice signoff_partial signoff/vtc_slice.toml -j "$JOBS" \
    --early build/vtc_slice/global_placed.odb --out build/signoff/ci-early-vtc_slice
  run_step floorplan-rules make check-floorplan-global

  run_step slice-global-abstract make slice-global-abstract || return 0
  run_step top-synth-global make top-synth-global || return 0
  run_step early-top signoff_partial signoff/vtc_top.toml -j "$JOBS" \
    --early build/vtc_top/synth_global.v -D slice_views=build/vtc_slice/global_abstract \
    --out build/signoff/ci-early-vtc_top
}

run_step lock signoff lock

function_slice &
slice_pid=$!
function_top &
top_pid=$!
flow_group &
flow_pid=$!
wait "$slice_pid" "$top_pid" "$flow_pid"

passed=0
failed=0
for step in lock function-slice function-top floorplan-rules-bad-case own-checks-bad-cases \
            reset-sim slice-global-place placed-check-bad-case early-slice floorplan-rules \
            slice-global-abstract top-synth-global early-top; do
  if [ ! -f "build/ci/$step.status" ]; then
    echo "FAIL  $step (not reached)"
    failed=$((failed + 1))
    continue
  fi
  read -r verdict seconds <"build/ci/$step.status"
  echo "$verdict  $step ($seconds s)"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "build/ci/$step.log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
