#!/usr/bin/env bash
# usage: tests/unit/aare_run.sh TEST [plusargs]; builds into build/top/unit/TEST
# tests/unit/aare_run.sh all runs both tests, then each broken input, which must fail
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
test=$1
shift
if [ "$test" = all ]; then
  "$0" aare_mask_tb
  "$0" aare_top_tb
  failed=0
  for run in "aare_mask_tb stream" "aare_mask_tb aclr" "aare_top_tb fill" "aare_top_tb align" \
             "aare_top_tb check" "aare_top_tb refuse" "aare_top_tb bist" "aare_top_tb reset" \
             "aare_top_tb ack" "aare_top_tb stall" "aare_top_tb nofill"; do
    set -- $run
    if "$root/build/top/unit/$1/sim" +data="$root/build/top/unit/data" +break="$2" > "$root/build/top/unit/$1/break_$2.log" 2>&1; then
      echo "FAIL $1 passed with broken input $2"
      failed=1
    else
      echo "pass $1 caught broken input $2: $(grep -m1 '^FAIL' "$root/build/top/unit/$1/break_$2.log" | cut -c1-90)"
    fi
  done
  exit $failed
fi
out=$root/build/top/unit/$test
data=$root/build/top/unit/data
mkdir -p "$out" "$data"
cd "$root"
python3 tests/unit/aare_check_ref.py "$data"

wrappers=(rtl/aclr_pkg.sv rtl/cell_clock_gate.sv rtl/cell_sync.sv rtl/cell_reset_sync.sv
          rtl/mem_sp_256x128.sv rtl/mem_sp_256x64.sv)
macros=(macros/fakeram_256x128.v macros/fakeram_256x64.v macros/ICGx1_ASAP7_75t_R.v)
case $test in
  aare_mask_tb)
    files=("${macros[@]}" "${wrappers[@]}" rtl/aare_mask.sv tests/unit/aare_mask_tb.sv) ;;
  aare_top_tb)
    files=("${macros[@]}" "${wrappers[@]}" tests/unit/aare_path_stub.sv rtl/aare_*.sv
           tests/unit/aare_top_tb.sv) ;;
  *)
    echo "unknown test $test" >&2
    exit 2 ;;
esac
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$test" \
  -Mdir "$out" -o sim "${files[@]}" > "$out/build.log"
"$out/sim" +data="$data" "$@"
