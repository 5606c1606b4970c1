#!/usr/bin/env bash
# releases 1.0 and 1.1, the four-lane derivative and its metal fix from a
# clean checkout to their filled GDS, the project's own checks on each, and
# the sign-off command on each
set -uo pipefail
cd "$(dirname "$0")/.."

levels=${SIGNOFF_LEVELS:-"rnc_chip rnc_chip_rev2 rnc_chip_4lane rnc_chip_4lane_m2"}
build=build/rnc_chip
rev2=build/rnc_chip_rev2
d4=build/rnc_chip_4lane
final_db=$build/6_final.odb
final_spef=$build/6_final.spef
times=build/signoff_times.txt
mkdir -p $build/logs $d4/logs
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

wanted() {
    [[ " $levels " == *" $1 "* ]]
}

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

# the derivative's layout is built beside release 1.3's, both flows pinned
# to eight threads, and its sign-off starts as soon as its layout is done
if wanted rnc_chip_4lane; then
    rm -f $d4/logs/flow.status
    d4_log=$d4/logs/signoff_run.log
    (
        start=$SECONDS
        if make 4lane-gds > $d4/logs/flow.log 2>&1; then
            echo "pass $((SECONDS - start))" > $d4/logs/flow.status
            signoff run signoff/rnc_chip_4lane.toml -j "${SIGNOFF_4LANE_JOBS:-6}" ${SIGNOFF_4LANE_ARGS:-} > "$d4_log" 2>&1
        else
            echo "FAIL $((SECONDS - start))" > $d4/logs/flow.status
        fi
    ) &
    d4_pid=$!
    d4_start=$SECONDS
fi

if wanted rnc_chip || wanted rnc_chip_rev2; then
    step flow make gds
    if [[ $failed == *flow* ]]; then
        echo "no final layout of release 1.3"
        levels=${levels/rnc_chip_rev2/}
        levels=${levels/rnc_chip /}
    fi
fi

# revision 2.2 is made on the derivative's final database, so its layout
# starts once that is built, and its sign-off as soon as its own is done
m2=build/rnc_chip_4lane_m2
if wanted rnc_chip_4lane_m2; then
    mkdir -p $m2/logs
    rm -f $m2/logs/flow.status
    m2_log=$m2/logs/signoff_run.log
    (
        start=$SECONDS
        if wanted rnc_chip_4lane; then
            while [ ! -s $d4/logs/flow.status ] && kill -0 $d4_pid 2> /dev/null; do
                sleep 30
            done
            read -r base_status _ < $d4/logs/flow.status || base_status=FAIL
        elif make 4lane-gds > $m2/logs/base_flow.log 2>&1; then
            base_status=pass
        else
            base_status=FAIL
        fi
        if [ "$base_status" = pass ] && make 4lane-m2-gds > $m2/logs/flow.log 2>&1; then
            echo "pass $((SECONDS - start))" > $m2/logs/flow.status
            signoff run signoff/rnc_chip_4lane_m2.toml -j "${SIGNOFF_M2_JOBS:-6}" ${SIGNOFF_M2_ARGS:-} > "$m2_log" 2>&1
        else
            echo "FAIL $((SECONDS - start))" > $m2/logs/flow.status
        fi
    ) &
    m2_pid=$!
    m2_start=$SECONDS
fi

# release 1.3: the sign-off command beside the own checks, which read the
# same final database and GDS; the revision 2 layout is built meanwhile
if wanted rnc_chip; then
    verdict_log=$build/logs/signoff_run.log
    signoff_start=$SECONDS
    signoff run signoff/rnc_chip.toml -j "${SIGNOFF_JOBS:-6}" ${SIGNOFF_ARGS:-} > "$verdict_log" 2>&1 &
    signoff_pid=$!
fi

# revision 2's layout is built meanwhile, and its sign-off starts at once
rev2_db=$rev2/6_final.odb
rev2_spef=$rev2/6_final.spef
if wanted rnc_chip_rev2; then
    step rev2_flow make rev2-gds
    if [[ $failed != *rev2_flow* ]]; then
        rev2_log=$rev2/logs/signoff_run.log
        rev2_start=$SECONDS
        signoff run signoff/rnc_chip_rev2.toml -j "${SIGNOFF_REV2_JOBS:-6}" ${SIGNOFF_ARGS:-} > "$rev2_log" 2>&1 &
        rev2_pid=$!
    fi
fi

if wanted rnc_chip; then
    step scan_sim make scan-sim-test SCAN_DB=$final_db
    step reset_sim make reset-sim reset-sim-test
    step clock_report make clock-report clock-report-test CLOCK_DB=$final_db CLOCK_SPEF=$final_spef
    step utilization make check-utilization check-utilization-test
    step chains make check-chains check-chains-test CHAIN_DB=$final_db
    step floorplan make check-floorplan check-floorplan-test
    step sram_hold make sram-hold sram-hold-test HOLD_DB=$final_db HOLD_SPEF=$final_spef
    step capture make check-capture check-capture-test CAPTURE_DB=$final_db
    step tm2_space make tm2-space-test tm2-space GDS=$build/6_final.gds
    step mutant_lockstep make mutant-lockstep mutant-lockstep-test
    verdict rnc_chip "$verdict_log" $signoff_pid $signoff_start
fi

# revision 2: its own sign-off configuration, and the same own checks on
# its database and on the patched RTL
if wanted rnc_chip_rev2 && [[ $failed == *rev2_flow* ]]; then
    echo "no revision 2 layout"
elif wanted rnc_chip_rev2; then
    # the release's targets run on the revision 2 database by its paths;
    # -o keeps make from building that database by the release's rules
    export SCAN_DIR=$rev2/checks/scan_sim
    step rev2_scan_sim env BUILD_DIR=$rev2 make -o $rev2_db scan-sim-test BUILD=$rev2 SCAN_DB=$rev2_db
    unset SCAN_DIR
    step rev2_reset_sim make reset-sim reset-sim-test BUILD=$rev2 RESET_SRC=$rev2/src
    step rev2_clock_report env BUILD_DIR=$rev2 make -o $rev2_db clock-report clock-report-test BUILD=$rev2 CLOCK_DB=$rev2_db CLOCK_SPEF=$rev2_spef
    step rev2_chains env BUILD_DIR=$rev2 make -o $rev2_db check-chains check-chains-test BUILD=$rev2 CHAIN_DB=$rev2_db
    step rev2_sram_hold env BUILD_DIR=$rev2 make -o $rev2_db sram-hold BUILD=$rev2 HOLD_DB=$rev2_db HOLD_SPEF=$rev2_spef
    step rev2_capture env BUILD_DIR=$rev2 make -o $rev2_db check-capture check-capture-test BUILD=$rev2 CAPTURE_DB=$rev2_db
    step rev2_tm2_space make tm2-space GDS=$rev2/6_final.gds
    # the revision 2 draw leaves the same four mutations as the release's
    step rev2_mutant_lockstep python3 $rev2/src/scripts/mutant_lockstep.py --out $rev2/mutants --jobs 4 12 103 108 16

    verdict rnc_chip_rev2 "$rev2_log" $rev2_pid $rev2_start
fi

# the derivative: its own configuration, and the own checks run by its
# copy's Makefile on build/rnc_chip_4lane, whose paths count from the copy
if wanted rnc_chip_4lane; then
    while [ ! -s $d4/logs/flow.status ] && kill -0 $d4_pid 2> /dev/null; do
        sleep 30
    done
    read -r d4_flow_status d4_flow_seconds < $d4/logs/flow.status || d4_flow_status=FAIL
    echo "4lane_flow ${d4_flow_status} ${d4_flow_seconds:-0}" >> "$times"
    tail -n 5 $d4/logs/flow.log
    if [ "$d4_flow_status" != pass ]; then
        failed="$failed 4lane_flow"
        echo "no layout of the derivative"
    else
        db=../6_final.odb
        spef=../6_final.spef
        step 4lane_scan_sim make 4lane-scan-sim-test SCAN_DB=$db
        step 4lane_reset_sim make 4lane-reset-sim 4lane-reset-sim-test
        step 4lane_clock_report make 4lane-clock-report 4lane-clock-report-test CLOCK_DB=$db CLOCK_SPEF=$spef
        step 4lane_far_sinks make 4lane-far-sinks 4lane-far-sinks-test FAR_DB=$db
        step 4lane_utilization make 4lane-check-utilization 4lane-check-utilization-test
        step 4lane_chains make 4lane-check-chains 4lane-check-chains-test CHAIN_DB=$db
        step 4lane_floorplan make 4lane-check-floorplan 4lane-check-floorplan-test
        step 4lane_sram_hold make 4lane-sram-hold 4lane-sram-hold-test HOLD_DB=$db HOLD_SPEF=$spef
        step 4lane_capture make 4lane-check-capture 4lane-check-capture-test CAPTURE_DB=$db
        step 4lane_test_power make 4lane-test-power 4lane-test-power-test POWER_DB=$db POWER_SPEF=$spef
        step 4lane_antenna make antenna-strict-test antenna-strict GDS=$d4/6_final.gds
        step 4lane_mutant_lockstep make 4lane-mutant-lockstep 4lane-mutant-lockstep-test MUTANTS_DIR=../mutants

        verdict rnc_chip_4lane "$d4_log" $d4_pid $d4_start
    fi
fi

# revision 2.2: its own configuration, and the own checks run by its
# copy's Makefile on build/rnc_chip_4lane_m2; -o keeps make from building
# that database by the copy's flow rules
m2make() {
    make -C $m2/src -o ../6_final.odb "$@"
}

if wanted rnc_chip_4lane_m2; then
    while [ ! -s $m2/logs/flow.status ] && kill -0 $m2_pid 2> /dev/null; do
        sleep 30
    done
    read -r m2_flow_status m2_flow_seconds < $m2/logs/flow.status || m2_flow_status=FAIL
    echo "4lane_m2_flow ${m2_flow_status} ${m2_flow_seconds:-0}" >> "$times"
    tail -n 5 $m2/logs/flow.log
    if [ "$m2_flow_status" != pass ]; then
        failed="$failed 4lane_m2_flow"
        echo "no layout of revision 2.2"
    else
        db=../6_final.odb
        spef=../6_final.spef
        step 4lane_m2_masks make 4lane-m2-masks 4lane-m2-masks-test
        step 4lane_m2_scan_sim m2make scan-sim-test SCAN_DB=$db
        step 4lane_m2_reset_sim m2make reset-sim reset-sim-test
        step 4lane_m2_clock_report m2make clock-report clock-report-test CLOCK_DB=$db CLOCK_SPEF=$spef
        step 4lane_m2_far_sinks m2make far-sinks far-sinks-test FAR_DB=$db
        step 4lane_m2_chains m2make check-chains check-chains-test CHAIN_DB=$db
        step 4lane_m2_spares make 4lane-m2-check-spares 4lane-m2-check-spares-test
        step 4lane_m2_sram_hold m2make sram-hold HOLD_DB=$db HOLD_SPEF=$spef
        step 4lane_m2_capture m2make check-capture check-capture-test CAPTURE_DB=$db
        step 4lane_m2_test_power m2make test-power test-power-test POWER_DB=$db POWER_SPEF=$spef
        step 4lane_m2_antenna make antenna-strict GDS=$m2/6_final.gds
        step 4lane_m2_mutant_lockstep m2make mutant-lockstep mutant-lockstep-test MUTANTS_DIR=../mutants

        verdict rnc_chip_4lane_m2 "$m2_log" $m2_pid $m2_start
    fi
fi

# the hand-off views take the parasitics that sign-off extracted
if wanted rnc_chip; then
    step views make views
fi
if wanted rnc_chip_rev2; then
    step rev2_views env BUILD_DIR=$rev2 make -o $rev2_db views BUILD=$rev2 SIGNOFF_PARASITICS=build/signoff/rnc_chip_rev2/parasitics
fi
if wanted rnc_chip_4lane && [[ $failed != *4lane_flow* ]]; then
    step 4lane_views make 4lane-views
fi

if wanted rnc_chip_4lane_m2 && [[ $failed != *4lane_m2_flow* ]]; then
    step 4lane_m2_views m2make views
fi

echo "stage times in $times"
echo "failed steps:${failed:- none}"
[ -z "$failed" ]
