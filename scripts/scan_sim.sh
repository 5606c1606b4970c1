#!/usr/bin/env bash
# shift through every scan chain of the placed netlist and compare each
# scan_out with its scan_in, delayed by the chain's length in the database
set -euo pipefail

database=${SCAN_DB:-build/rnc_chip/3_place.odb}
out=${SCAN_DIR:-build/rnc_chip/checks/scan_sim}
extra=${SCAN_PLUSARGS:-}
mkdir -p "$out"
export TMPDIR=/tmp

platform_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

if [[ ${SCAN_REUSE:-0} != 1 ]]; then
  # cell models from liberty, the clock gate from tests/scan_sim
  yosys -q -p "read_liberty -ignore_miss_func $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $out/cells_liberty.v" \
    > "$out/cells_liberty.log" 2>&1

  # netlist and chain lengths
  start=$(date +%s)
  CHECK_DB=$database CHECK_DIR=$out openroad -no_init -no_splash -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1
  grep -E '^(chain lengths|fault|netlist|[0-9]+ nets)' "$out/netlist.log"
  echo "netlist $(( $(date +%s) - start )) s"

  # build
  start=$(date +%s)
  rm -f "$out/obj/scan_sim"
  verilator --binary --timing -j 4 --top-module scan_sim_tb -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    -DFUNCTIONAL --Mdir "$out/obj" -o scan_sim \
    "$out/cells_liberty.v" tests/scan_sim/sg13g2_slgcp_1.v \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$out/rnc_chip_scan.v" tests/scan_sim/scan_sim_tb.sv > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"
    echo "SCAN FAIL: build"
    exit 1
  }
  echo "build $(( $(date +%s) - start )) s"
fi

read -r -a lengths < "$out/scan_chains.txt"
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+chain$chain=${lengths[$chain]}")
done

# run
start=$(date +%s)
"$out/obj/scan_sim" "${plusargs[@]}" $extra 2>&1 | tee "$out/run.log"
echo "run $(( $(date +%s) - start )) s"
grep -q '^SCAN PASS' "$out/run.log"
