#!/usr/bin/env bash
# landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

result_of() {
    cat "build/ci/$1.result" 2>/dev/null || echo "FAIL not run"
}

step() {
    local name=$1
    shift
    local start=$SECONDS status=pass
    echo "=== $name"
    "$@" > "build/ci/$name.log" 2>&1 < /dev/null || status=FAIL
    echo "$status $((SECONDS - start))" > "build/ci/$name.result"
    echo "=== $name: $status ($((SECONDS - start)) s)"
}

# a check of a placement that failed is not run: make would place it again
needs() {
    local before=$1
    shift
    if [[ $(result_of "$before") != pass* ]]; then
        echo "not run: $before failed"
        return 1
    fi
    "$@"
}

signoff_only() {
    local config=$1 out=$2
    shift 2
    local line verdict=""
    while IFS= read -r line; do
        echo "$line"
        verdict=$line
    done < <(signoff run "$config" "$@" --out "$out")
    case "$verdict" in
        "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*) return 0 ;;
        *) return 1 ;;
    esac
}

# background groups ignore ctrl-c and would go on to their next step, so an
# interrupt stops the whole process group
trap 'trap - INT TERM; kill 0' INT TERM

rm -rf build/ci
mkdir -p build/ci
started=$SECONDS

# sources and copies
# Every make 4lane-* target checks the copy's stamp and may make the copy
# again, so none of them runs beside the derivative's layout.
step lock signoff lock
step model python3 model/test_model.py
step pad_table make pad-table-check
step tm2_space make tm2-space-test
step rev2_src make rev2-src
step 4lane_src make 4lane-src
step 4lane_cases make 4lane-cases-check
step 4lane_pad_table make 4lane-pad-table-check
step 4lane_m2_src make 4lane-m2-src
step 4lane_m2_cases make 4lane-m2-cases-check

# release layout
{
    step place make place
    step early needs place signoff_only signoff/rnc_chip.toml build/ci/early --early build/rnc_chip/3_place.odb
    step floorplan needs place make check-floorplan
    step floorplan_fault needs place make check-floorplan-test
    step scan_sim needs place make scan-sim-test
} &

# derivative layout
{
    step 4lane_place make 4lane-place
    step 4lane_early needs 4lane_place signoff_only signoff/rnc_chip_4lane.toml build/ci/4lane_early \
        --early build/rnc_chip_4lane/3_place.odb
    step 4lane_floorplan needs 4lane_place make -k 4lane-check-floorplan 4lane-check-floorplan-test
    # revision 2.2 is placed only as release 2.3, so its constraints are held
    # to that placement
    step 4lane_m2_early needs 4lane_place signoff_only signoff/rnc_chip_4lane_m2.toml build/ci/4lane_m2_early \
        --early build/rnc_chip_4lane/3_place.odb
} &

# revision 2 is placed only as the ECO on rnc_chip, so its early run
# takes its synthesized netlist. Both make targets check the copy's stamp, so
# they run one after the other.
{
    step rev2_cases make rev2-cases-check
    step rev2_synth make rev2-synth
    step rev2_early needs rev2_synth signoff_only signoff/rnc_chip_rev2.toml build/ci/rev2_early \
        --early build/rnc_chip_rev2/1_synth.v
} &

# function of each part, mutants included, one group a part so that the
# mutant runs of all four go side by side, on three cores each
function_checks=lock,design,bench,coverage,mutants

{
    step function signoff_only signoff/rnc_chip.toml build/ci/function --only $function_checks -j 3
    step reset_sim make reset-sim
    step reset_sim_fault make reset-sim-test
} &

{
    step rev2_model python3 build/rnc_chip_rev2/src/model/test_model.py
    step rev2_function signoff_only signoff/rnc_chip_rev2.toml build/ci/rev2_function --only $function_checks -j 3
    step rev2_reset_sim bash -c "cd build/rnc_chip_rev2/src && RESET_DIR=../checks/reset_sim bash scripts/reset_sim.sh"
} &

{
    step 4lane_model python3 build/rnc_chip_4lane/src/model/test_model.py
    step 4lane_function signoff_only signoff/rnc_chip_4lane.toml build/ci/4lane_function --only $function_checks -j 3
} &

{
    step 4lane_m2_model python3 build/rnc_chip_4lane_m2/src/model/test_model.py
    step 4lane_m2_function signoff_only signoff/rnc_chip_4lane_m2.toml build/ci/4lane_m2_function \
        --only $function_checks -j 3
} &

# periphery unit bench of every part
{
    step periph bash tests/unit/periph/run.sh
    step rev2_periph bash build/rnc_chip_rev2/src/tests/unit/periph/run.sh
    step 4lane_periph bash build/rnc_chip_4lane/src/tests/unit/periph/run.sh
    step 4lane_m2_periph bash build/rnc_chip_4lane_m2/src/tests/unit/periph/run.sh
} &

wait

# summary
steps=(lock model pad_table tm2_space function rev2_src rev2_model rev2_cases rev2_function rev2_synth rev2_early
    4lane_src 4lane_model 4lane_cases 4lane_pad_table 4lane_function
    4lane_m2_src 4lane_m2_model 4lane_m2_cases 4lane_m2_function
    place early floorplan floorplan_fault reset_sim reset_sim_fault scan_sim rev2_reset_sim
    periph rev2_periph 4lane_periph 4lane_m2_periph
    4lane_place 4lane_early 4lane_floorplan 4lane_m2_early)
for result in build/ci/*.result; do
    name=$(basename "$result" .result)
    [[ " ${steps[*]} " == *" $name "* ]] || steps+=("$name")
done

for name in "${steps[@]}"; do
    if [[ $(result_of "$name") != pass* && -s build/ci/$name.log ]]; then
        echo
        echo "=== $name: last lines of build/ci/$name.log"
        tail -n 20 "build/ci/$name.log"
    fi
done

echo
passed=0
failed=0
failures=""
for name in "${steps[@]}"; do
    read -r status seconds <<< "$(result_of "$name")"
    if [ "$seconds" = "not run" ]; then
        printf '%-16s %-4s not run\n' "$name" "$status"
    else
        printf '%-16s %-4s %5d s\n' "$name" "$status" "$seconds"
    fi
    if [ "$status" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done
echo "wall time $((SECONDS - started)) s"
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
