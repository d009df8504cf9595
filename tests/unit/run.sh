#!/usr/bin/env bash
# usage: tests/unit/run.sh TEST [plusargs]; builds into build/pfb/unit/TEST
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
test=$1
shift
out=$root/build/pfb/unit/$test
mkdir -p "$out"
case $test in
  mem_wrapper_tb)
    files=(macros/fakeram_256x128.v macros/fakeregfile_64x64.v
           rtl/mem_sp_256x128.sv rtl/mem_rf_64x64.sv tests/unit/mem_wrapper_tb.sv) ;;
  pfb_tb)
    python3 tests/unit/pfb_vectors.py "$out" > "$out/vectors.log"
    set -- +vectors="$out" "$@"
    files=(macros/fakeram_256x128.v macros/ICGx1_ASAP7_75t_R.v rtl/cell_clock_gate.sv
           rtl/mem_sp_256x128.sv rtl/path_input.sv rtl/path_pfb_mac.sv rtl/path_pfb.sv
           tests/unit/pfb_tb.sv) ;;
  power_tb)
    files=(rtl/path_power.sv tests/unit/power_tb.sv) ;;
  *)
    echo "unknown test $test" >&2
    exit 2 ;;
esac
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$test" \
  -Mdir "$out" -o sim "${files[@]}" > "$out/build.log"
"$out/sim" "$@"
