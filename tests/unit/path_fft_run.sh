#!/usr/bin/env bash
# usage: tests/unit/path_fft_run.sh [SEED]; RTL=folder takes the transform from another folder
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
seed=${1:-1}
out=$root/build/fft2/unit/$(basename "$rtl")
mkdir -p "$out"
cd "$root"
python3 tests/unit/path_fft_vectors.py "$out" "$seed"
files=(macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
       rtl/mem_rf_128x64.sv rtl/mem_rf_64x64.sv
       "$rtl"/path_fft_*.sv "$rtl"/path_fft.sv tests/unit/path_fft_tb.sv)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module path_fft_tb \
  -Mdir "$out/obj" -o sim "${files[@]}" > "$out/build.log"
"$out/obj/sim" +vectors="$out"
