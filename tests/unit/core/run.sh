#!/usr/bin/env bash
# lane, sequencer and core unit benches against the reference model, then elaboration and a lane synthesis
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_core
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TMPDIR=/tmp
mkdir -p "$out"
cd "$out"

failed=0

verilate() {
    local top=$1 dir=$2
    shift 2
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module "$top" -Mdir "$dir" -o sim "$@" >"$dir.build.log" 2>&1 || {
        tail -n 20 "$dir.build.log"
        return 1
    }
}

verdict() {
    local name=$1
    grep -E "checks|MISMATCH|FIGURE" "$name.log" || true
    if grep -q "^BENCH PASS" "$name.log"; then
        echo "$name: pass"
    else
        echo "$name: FAIL"
        failed=1
    fi
}

# one lane at a time, at every lane count, including the short lanes of N_LANES = 5
for config in "0 3" "2 3" "0 4" "3 4" "0 5" "1 5" "4 5"; do
    read -r lane lanes <<<"$config"
    name=lane_${lane}_of_${lanes}
    python3 "$root/tests/unit/core/lane_cases.py" --lane "$lane" --lanes "$lanes" \
        --seed $((lane * 10 + lanes)) --out "$name.cmd"
    verilate mac_lane_tb "obj_$name" -GLANE="$lane" -GN_LANES="$lanes" \
        "$root/tests/unit/core/mac_lane_tb.sv" "$root/rtl/mac_lane.sv" \
        "$root/rtl/sram_sp_512x32.sv" "$root/rtl/mbist_collar.sv" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "./obj_$name/sim" +cmd="$name.cmd" >"$name.log"
    verdict "$name"
done

# sequencer alone, with fixed-latency stand-ins for the units
verilate sequencer_tb obj_sequencer "$root/tests/unit/core/sequencer_tb.sv" "$root/rtl/sequencer.sv"
./obj_sequencer/sim >sequencer.log
verdict sequencer

# whole core through its pins: hub and host drivers, model frames and memory contents
for lanes in 3 4 5; do
    name=core_$lanes
    python3 "$root/tests/unit/core/core_cases.py" --lanes "$lanes" --frames 5 --seed "$lanes" --out "$name.cmd"
    verilate rnc_core_tb "obj_$name" -GN_LANES="$lanes" \
        "$root/tests/unit/core/rnc_core_tb.sv" $(ls "$root"/rtl/*.sv | grep -v rnc_chip) \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
    "./obj_$name/sim" +cmd="$name.cmd" >"$name.log"
    verdict "$name"
done

# memory bist through the core with no traffic, clean and with a stuck capture bit
verilate rnc_core_bist_tb obj_bist "$root/tests/unit/core/rnc_core_bist_tb.sv" $(ls "$root"/rtl/*.sv | grep -v rnc_chip) \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
./obj_bist/sim >bist.log
verdict bist
./obj_bist/sim +fault >bist_fault.log
verdict bist_fault

# elaboration of the core at every lane count, macros as black boxes
for lanes in 3 4 5; do
    if yosys -q -l "elaborate_$lanes.log" -p "
        read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        read_liberty -lib $liberty
        read_slang --top rnc_core -G N_LANES=$lanes $(ls "$root"/rtl/*.sv | grep -v rnc_chip | tr '\n' ' ')
        hierarchy -check -top rnc_core
        stat" >/dev/null; then
        echo "elaborate_$lanes: pass"
    else
        echo "elaborate_$lanes: FAIL"
        failed=1
    fi
done

# size of one lane at the slow corner
yosys -q -l synth_lane.log -p "
    read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
    read_liberty -lib $liberty
    read_slang --top mac_lane $root/rtl/mac_lane.sv $root/rtl/sram_sp_512x32.sv $root/rtl/mbist_collar.sv
    synth -top mac_lane -flatten
    dfflibmap -liberty $liberty
    abc -liberty $liberty -D 8680
    opt_clean
    stat -liberty $liberty" >/dev/null
grep -E "^ +[0-9]+ +[0-9.E+]+ +(cells|sg13g2_dfrbpq_1)$|Chip area" synth_lane.log | tail -n 3

exit $failed
