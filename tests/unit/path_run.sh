#!/usr/bin/env bash
# usage: tests/unit/path_run.sh TEST [SEED] [corrupt|oldrule|broken]; builds into build/path2/unit/TEST
# (UNIT_BUILD moves the folder)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
test=$1
seed=${2:-1}
mode=${3:-}
out=${UNIT_BUILD:-$root/build/path2/unit}/$test
mkdir -p "$out"
args=()
case $test in
  path_accum_tb)
    python3 tests/unit/path_accum_vectors.py "$out/vectors" "$seed" $mode
    args=(+vectors="$out/vectors")
    files=(rtl/aclr_pkg.sv macros/fakeram_256x64.v rtl/mem_sp_256x64.sv
           rtl/path_chacc_frames.sv rtl/path_chacc_product.sv rtl/path_chacc.sv
           rtl/path_binstat.sv tests/unit/path_accum_tb.sv) ;;
  path_regs_tb)
    files=(rtl/path_regs.sv tests/unit/path_regs_tb.sv) ;;
  path_bist_tb)
    macro=macros/fakeram_256x64.v
    if [ "$mode" = broken ]; then
      # bit 3 of word 77 of every statistics bank stuck at 0
      macro=$out/broken_fakeram_256x64.v
      sed 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= (addr_in == 8'"'"'d77) ? (wd_in \& ~64'"'"'h8) : wd_in;/' \
        macros/fakeram_256x64.v > "$macro"
      grep -q "d77" "$macro"
      args=(+expect=1e00)
    fi
    files=(macros/fakeram_256x128.v "$macro" macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
           rtl/mem_sp_256x128.sv rtl/mem_sp_256x64.sv rtl/mem_rf_128x64.sv rtl/mem_rf_64x64.sv
           rtl/path_bist.sv tests/unit/path_bist_tb.sv) ;;
  aclr_path_tb)
    python3 tests/unit/aclr_path_vectors.py "$out/vectors" "$seed" $mode
    args=(+vectors="$out/vectors")
    files=(rtl/aclr_pkg.sv macros/fakeram_256x128.v macros/fakeram_256x64.v macros/fakeregfile_128x64.v
           macros/fakeregfile_64x64.v macros/ICGx1_ASAP7_75t_R.v rtl/cell_clock_gate.sv
           rtl/mem_sp_256x128.sv rtl/mem_sp_256x64.sv rtl/mem_rf_128x64.sv rtl/mem_rf_64x64.sv
           rtl/path_input.sv rtl/path_pfb*.sv rtl/path_fft*.sv rtl/path_power.sv
           rtl/path_chacc*.sv rtl/path_binstat*.sv rtl/path_regs*.sv rtl/path_bist*.sv rtl/aclr_path.sv
           tests/unit/aclr_path_tb.sv) ;;
  *)
    echo "unknown test $test" >&2
    exit 2 ;;
esac
verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$test" \
  -Mdir "$out/obj" -o sim "${files[@]}" > "$out/build.log"
"$out/obj/sim" "${args[@]}"
