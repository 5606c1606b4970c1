#!/usr/bin/env bash
# four-state run of the RTL top from reset, watching the control outputs
set -euo pipefail

out=${RESET_DIR:-build/rnc_chip/checks/reset_sim}
defines=${RESET_DEFINES:-}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL $defines -s reset_sim_tb -o "$out/reset_sim.vvp" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${rtl[@]}" tests/reset_sim/reset_sim_tb.sv > "$out/build.log" 2>&1 || {
  tail -30 "$out/build.log"
  echo "RESET FAIL: build"
  exit 1
}
echo "build $(( $(date +%s) - start )) s"

start=$(date +%s)
vvp -n "$out/reset_sim.vvp" 2>&1 | tee "$out/run.log"
echo "run $(( $(date +%s) - start )) s"
grep -q '^RESET PASS' "$out/run.log"
