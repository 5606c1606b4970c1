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
    local config=$1 out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" | tee "$out.log"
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
step function signoff_only signoff/rnc_chip.toml build/ci/function --only lock,design,bench,coverage,mutants
step rev2_src make rev2-src
step rev2_model python3 build/rnc_chip_rev2/src/model/test_model.py
step rev2_cases make rev2-cases-check
step rev2_function signoff_only signoff/rnc_chip_rev2.toml build/ci/rev2_function --only lock,design,bench,coverage
step place make place
step early signoff_only signoff/rnc_chip.toml build/ci/early --early build/rnc_chip/3_place.odb
step floorplan make check-floorplan
step floorplan_fault make check-floorplan-test
step reset_sim make reset-sim
step reset_sim_fault make reset-sim-test
step scan_sim make scan-sim-test
step rev2_reset_sim bash -c "cd build/rnc_chip_rev2/src && RESET_DIR=../checks/reset_sim bash scripts/reset_sim.sh"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
