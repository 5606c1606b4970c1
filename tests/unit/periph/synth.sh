#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
build=$root/build/unit_periph/synth
mkdir -p "$build"
export TMPDIR=/tmp
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sp_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
tp_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
failed=0

synthesize() {
  local top=$1
  local check=$2
  shift 2
  local files="$*"
  yosys -q -l "$build/$top.log" -p "
    read_liberty -lib $stdcell
    read_liberty -lib $sp_lib
    read_liberty -lib $tp_lib
    read_slang --top $top $files
    hierarchy -check -top $top
    synth -flatten -top $top
    dfflibmap -liberty $stdcell
    abc -liberty $stdcell -D 8680
    opt_clean -purge
    tee -q -o $build/$top.stat stat -liberty $stdcell
    $check
  " > /dev/null 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL $top (see $build/$top.log)"
    failed=1
    return
  fi
  local cells
  local flops
  local area
  cells=$(awk '/ cells$/ {print $1; exit}' "$build/$top.stat")
  flops=$(grep -E 'sg13g2_(s?dfrbp|dfrbpq|sdfbbp)' "$build/$top.stat" | awk '{n += $1} END {print n + 0}')
  area=$(awk '/Chip area/ {print $NF; exit}' "$build/$top.stat")
  printf '%-16s cells %6s  flops %5s  area %10s um2\n' "$top" "$cells" "$flops" "$area"
}

dout_check() {
  local macro=$1
  local pin=$2
  echo "select -set dout t:$macro %x:+[$pin] t:$macro %d;
        select -assert-count 32 @dout %co @dout %d t:sg13g2_dfrbp* %i;
        select -assert-none @dout %co @dout %d t:$macro %d t:sg13g2_dfrbp* %d"
}

synthesize sync_2ff "" $rtl/sync_2ff.sv
synthesize reset_sync "" $rtl/reset_sync.sv
synthesize clock_gate "select -assert-count 1 t:sg13g2_slgcp_1" $rtl/clock_gate.sv
synthesize clock_mux "select -assert-count 1 t:sg13g2_mux2_1" $rtl/clock_mux.sv
synthesize mbist_collar "" $rtl/mbist_collar.sv
synthesize sram_sp_512x32 "$(dout_check RM_IHPSG13_1P_512x32_c2_bm_bist A_DOUT)" $rtl/sram_sp_512x32.sv $rtl/mbist_collar.sv
synthesize sram_tp_512x32 "$(dout_check RM_IHPSG13_2P_512x32_c2_bm_bist B_DOUT)" $rtl/sram_tp_512x32.sv $rtl/mbist_collar.sv
synthesize mbist "" $rtl/mbist.sv
synthesize tdm_port "" $rtl/tdm_port.sv $rtl/sync_2ff.sv
synthesize spi_target "select -assert-count 1 t:sg13g2_dlhrq_1" $rtl/spi_target.sv $rtl/sync_2ff.sv
synthesize csr "" $rtl/csr.sv

exit $failed
