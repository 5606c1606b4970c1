#!/usr/bin/env bash
# release 1.0 and revision 2 from a clean checkout to their filled GDS, the
# project's own checks on each, and the sign-off command on each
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

# each sign-off command runs beside the project's own checks, which read
# the same final database and GDS; the revision 2 layout is built while
# release 1.0 is judged
signoff_jobs=${SIGNOFF_JOBS:-7}
rev2=build/rnc_chip_rev2
verdict_log=$build/logs/signoff_run.log
signoff_start=$SECONDS
signoff run signoff/rnc_chip.toml -j "$signoff_jobs" ${SIGNOFF_ARGS:-} > "$verdict_log" 2>&1 &
signoff_pid=$!

step rev2_flow make rev2-gds

step scan_sim make scan-sim-test SCAN_DB=$final_db
step reset_sim make reset-sim reset-sim-test
step clock_report make clock-report clock-report-test CLOCK_DB=$final_db CLOCK_SPEF=$final_spef
step utilization make check-utilization check-utilization-test
step chains make check-chains check-chains-test CHAIN_DB=$final_db
step floorplan make check-floorplan check-floorplan-test
step sram_hold make sram-hold sram-hold-test HOLD_DB=$final_db HOLD_SPEF=$final_spef
step capture make check-capture check-capture-test CAPTURE_DB=$final_db
step mutant_lockstep make mutant-lockstep mutant-lockstep-test

verdict() {
    local name=$1 log=$2 pid=$3 start=$4
    echo "=== signoff $name"
    wait "$pid"
    cat "$log"
    if tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN)'; then
        echo "signoff_$name pass $((SECONDS - start))" >> "$times"
    else
        echo "signoff_$name FAIL $((SECONDS - start))" >> "$times"
        failed="$failed signoff_$name"
    fi
}
verdict rnc_chip "$verdict_log" $signoff_pid $signoff_start

# revision 2: its own sign-off configuration, and the same own checks on
# its database and on the patched RTL
rev2_db=$rev2/6_final.odb
rev2_spef=$rev2/6_final.spef
if [[ $failed == *rev2_flow* ]]; then
    echo "no revision 2 layout"
else
    rev2_log=$rev2/logs/signoff_run.log
    rev2_start=$SECONDS
    signoff run signoff/rnc_chip_rev2.toml -j "${SIGNOFF_REV2_JOBS:-12}" ${SIGNOFF_ARGS:-} > "$rev2_log" 2>&1 &
    rev2_pid=$!

    # the release's targets run on the revision 2 database by its paths;
    # -o keeps make from building that database by the release's rules
    export SCAN_DIR=$rev2/checks/scan_sim
    step rev2_scan_sim env BUILD_DIR=$rev2 make -o $rev2_db scan-sim-test BUILD=$rev2 SCAN_DB=$rev2_db
    unset SCAN_DIR
    step rev2_reset_sim bash -c "cd $rev2/src && RESET_DIR=../checks/reset_sim bash scripts/reset_sim.sh 2>&1 | grep -v 'sorry: ifnone'"
    step rev2_clock_report env BUILD_DIR=$rev2 make -o $rev2_db clock-report clock-report-test BUILD=$rev2 CLOCK_DB=$rev2_db CLOCK_SPEF=$rev2_spef
    step rev2_chains env BUILD_DIR=$rev2 make -o $rev2_db check-chains check-chains-test BUILD=$rev2 CHAIN_DB=$rev2_db
    step rev2_sram_hold env BUILD_DIR=$rev2 make -o $rev2_db sram-hold BUILD=$rev2 HOLD_DB=$rev2_db HOLD_SPEF=$rev2_spef
    step rev2_capture env BUILD_DIR=$rev2 make -o $rev2_db check-capture check-capture-test BUILD=$rev2 CAPTURE_DB=$rev2_db
    # the revision 2 draw leaves the same four mutations as the release's
    step rev2_mutant_lockstep python3 $rev2/src/scripts/mutant_lockstep.py --out $rev2/mutants --jobs 4 12 103 108 16

    verdict rnc_chip_rev2 "$rev2_log" $rev2_pid $rev2_start
fi

# the hand-off views take the parasitics that sign-off extracted
step views make views
step rev2_views env BUILD_DIR=$rev2 make -o $rev2_db views BUILD=$rev2 SIGNOFF_PARASITICS=build/signoff/rnc_chip_rev2/parasitics

echo "stage times in $times"
echo "failed steps:${failed:- none}"
[ -z "$failed" ]
