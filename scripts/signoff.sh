#!/usr/bin/env bash
# chip from a clean checkout to the filled GDS, the project's own checks on
# it, then the sign-off command in every mode
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/rnc_chip
final_db=$build/6_final.odb
final_spef=$build/6_final.spef
times=$build/logs/signoff_times.txt
mkdir -p $build/logs
: > "$times"

failed=""
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        echo "=== $name: pass ($((SECONDS - start)) s)"
        echo "$name pass $((SECONDS - start))" >> "$times"
    else
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
        echo "$name FAIL $((SECONDS - start))" >> "$times"
        failed="$failed $name"
    fi
}

# the flow stops here if the layout can't be built
step flow make gds
if [[ $failed == *flow* ]]; then
    echo "no final layout"
    exit 1
fi

# the sign-off command runs beside the project's own checks, which read the
# same final database and GDS
verdict_log=$build/logs/signoff_run.log
signoff_start=$SECONDS
signoff run signoff/rnc_chip.toml ${SIGNOFF_ARGS:-} > "$verdict_log" 2>&1 &
signoff_pid=$!

step scan_sim make scan-sim-test SCAN_DB=$final_db
step reset_sim make reset-sim reset-sim-test
step clock_report make clock-report clock-report-test CLOCK_DB=$final_db CLOCK_SPEF=$final_spef
step utilization make check-utilization check-utilization-test
step chains make check-chains check-chains-test CHAIN_DB=$final_db
step floorplan make check-floorplan check-floorplan-test
step sram_hold make sram-hold sram-hold-test HOLD_DB=$final_db HOLD_SPEF=$final_spef
step capture make check-capture check-capture-test CAPTURE_DB=$final_db
step mutant_lockstep make mutant-lockstep mutant-lockstep-test

echo "=== signoff"
wait $signoff_pid
cat "$verdict_log"
if tail -n 1 "$verdict_log" | grep -Eq '^SIGNOFF (PASS|OPEN)'; then
    echo "signoff pass $((SECONDS - signoff_start))" >> "$times"
else
    echo "signoff FAIL $((SECONDS - signoff_start))" >> "$times"
    failed="$failed signoff"
fi

# the hand-off views take the parasitics that sign-off extracted
step views make views

echo "stage times in $times"
echo "failed steps:${failed:- none}"
[ -z "$failed" ]
