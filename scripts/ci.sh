#!/usr/bin/env bash
# landing checks, in order of cost
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

signoff_only() {
    local out=$1
    shift
    signoff run signoff/rnc_chip.toml "$@" --out "$out" | tee "$out.log"
    local verdict
    verdict=$(tail -n 1 "$out.log")
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) return 0 ;;
        *) return 1 ;;
    esac
}

mkdir -p build/ci

step lock signoff lock
step model python3 model/test_model.py
step pad_table make pad-table-check
step function signoff_only build/ci/function --only lock,design,bench,coverage,mutants
step place make place
step early signoff_only build/ci/early --early build/rnc_chip/3_place.odb
step floorplan make check-floorplan
step floorplan_fault make check-floorplan-test
step reset_sim make reset-sim
step reset_sim_fault make reset-sim-test
step scan_sim make scan-sim-test

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
