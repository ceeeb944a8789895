#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a pass/fail count
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    echo "ci: ${name} ..."
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: ${name} passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: ${name} FAILED ($((SECONDS - start)) s); last lines of ${log}:"
        tail -n 40 "$log"
    fi
}

step model make test-model
step bench make bench
step xcheck make test-xcheck
step checks make test-checks
step lanes make test-lanes
step flow make flow-ci
step early make signoff-early

if [ "$failed" -ne 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
