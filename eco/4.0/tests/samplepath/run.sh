#!/bin/bash
# Release 2.0's script unchanged. The 4.0 file list names the 256 x 256
# wrapper and model, and the clock gate that the wrappers use.
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${OUT:-build/samplepath}
derotator=${DEROTATOR:-rtl/pdm_derotator.sv}
mkdir -p "$out"
python3 tests/unit/samplepath/gen_vectors.py "$out/vectors" --seed "${SEED:-1}"

status=0
run_bench() {
  local top=$1
  shift
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
      --top-module "$top" -Mdir "$out/$top" "$@" > "$out/$top.build.log" 2>&1; then
    echo "$top: FAIL (build, see $out/$top.build.log)"
    status=1
    return
  fi
  "$out/$top/V$top" +vectors="$out/vectors" > "$out/$top.log" 2>&1 || true
  if grep -q '^PASS$' "$out/$top.log" && ! grep -qi 'assert' "$out/$top.log"; then
    grep 'checked' "$out/$top.log" | sed "s/^/$top: /"
  else
    echo "$top: FAIL (see $out/$top.log)"
    status=1
  fi
}

run_bench tb_derotator "$derotator" tests/unit/samplepath/tb_derotator.sv
run_bench tb_samplepath -f tests/unit/samplepath/files.f
exit $status
