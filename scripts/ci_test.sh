#!/usr/bin/env bash
# The CI checks. The function checks and the model's and the scripts' tests need only the sources,
# so they run beside the flow through global placement, whose timing-driven placer keeps about two
# of its seven threads busy; their log is printed once the flow has ended. CI fails if either part
# fails.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build
log=build/ci_function.log

make --no-print-directory bench model_tests script_tests >"$log" 2>&1 &
function_pid=$!

bash scripts/ci_flow.sh
flow_rc=$?

wait "$function_pid"
function_rc=$?
echo "---- function checks, model tests and script tests (make bench model_tests script_tests)"
cat "$log"

[ "$function_rc" -eq 0 ] || echo "ci: the function checks or the tests failed (exit $function_rc)"
[ "$flow_rc" -eq 0 ] || echo "ci: the flow or its checks failed (exit $flow_rc)"
[ "$function_rc" -eq 0 ] && [ "$flow_rc" -eq 0 ]
