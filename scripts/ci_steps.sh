#!/usr/bin/env bash
# runs the CI steps, the two function checks beside the flow, and closes with a count of steps passed and failed
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

finish_step() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "step $name: passed"
  else
    failed=$((failed + 1))
    echo "step $name: FAILED (exit $status), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log"
  fi
}

# sign-off of the testbench, mutants and coverage at both levels, in the background
make bench > "$log_dir/function-mtb.log" 2>&1 &
top_job=$!
make bench-tile > "$log_dir/function-mtb_tile.log" 2>&1 &
tile_job=$!

make ci-flow THREADS=8 > "$log_dir/flow.log" 2>&1
finish_step flow $?

wait $top_job
finish_step function-mtb $?
wait $tile_job
finish_step function-mtb_tile $?

for name in function-mtb function-mtb_tile; do
  grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF" "$log_dir/$name.log" | sed "s/^/$name: /"
done
grep -E "^(PASS|FAIL)|EQUIVALENT|SIGNOFF" "$log_dir/flow.log" | sed "s/^/flow: /"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
