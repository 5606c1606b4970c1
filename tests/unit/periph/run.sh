#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/periph
rtl=$root/rtl
build=$root/build/unit_periph
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
failed=0

compile() {
  local name=$1
  shift
  if ! iverilog -g2012 -DFUNCTIONAL -o "$build/$name.vvp" "$@" > "$build/$name.compile.log" 2>&1; then
    echo "FAIL $name (compile, see $build/$name.compile.log)"
    failed=1
    return 1
  fi
}

run() {
  local name=$1
  local image=$2
  shift 2
  vvp -n "$build/$image.vvp" "$@" > "$build/$name.log" 2>&1
  if [ "$(grep -c 'BENCH FAIL' "$build/$name.log")" -eq 0 ] && [ "$(tail -n 2 "$build/$name.log" | grep -c 'BENCH PASS')" -eq 1 ]; then
    echo "PASS $name: $(grep -E 'checks|cycles' "$build/$name.log" | tr '\n' ' ')"
  else
    echo "FAIL $name (see $build/$name.log)"
    failed=1
  fi
}

sp_model="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
tp_model="$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bist_rtl="$rtl/mbist.sv $rtl/mbist_collar.sv $rtl/sram_sp_512x32.sv $rtl/sram_tp_512x32.sv"

compile cells $here/tb_cells.sv $rtl/clock_gate.sv $rtl/clock_mux.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v && run cells cells

compile mbist $here/tb_mbist.sv $bist_rtl $sp_model $tp_model && {
  run mbist_good mbist +mode=bist
  run sram_function mbist +mode=func
}
compile mbist_fault_sp -DFAULT_SP $here/tb_mbist.sv $bist_rtl $here/fault_sram_1p.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $tp_model && run mbist_fault_sp mbist_fault_sp +mode=bist
compile mbist_fault_tp -DFAULT_TP $here/tb_mbist.sv $bist_rtl $sp_model $here/fault_sram_2p.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v && run mbist_fault_tp mbist_fault_tp +mode=bist

compile tdm $here/tb_tdm.sv $rtl/tdm_port.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv && run tdm tdm

compile spi_csr $here/tb_spi_csr.sv $rtl/spi_target.sv $rtl/csr.sv $rtl/sync_2ff.sv $rtl/reset_sync.sv \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v && {
  run spi_csr_registers spi_csr +only=status
  run spi_csr_resets spi_csr +only=reset
}

exit $failed
