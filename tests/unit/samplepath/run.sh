#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/samplepath
python3 tests/unit/samplepath/gen_vectors.py "$out/vectors" --seed "${SEED:-1}"

status=0
run_bench() {
  local top=$1
  shift
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
    --top-module "$top" -Mdir "$out/$top" "$@" > "$out/$top.build.log" 2>&1
  "$out/$top/V$top" +vectors="$out/vectors" > "$out/$top.log" 2>&1 || true
  if grep -q '^PASS$' "$out/$top.log" && ! grep -qi 'assert' "$out/$top.log"; then
    echo "$top: $(grep -m1 'checked' "$out/$top.log")"
  else
    echo "$top: FAIL (see $out/$top.log)"
    status=1
  fi
}

run_bench tb_derotator rtl/pdm_derotator.sv tests/unit/samplepath/tb_derotator.sv
run_bench tb_samplepath -f tests/unit/samplepath/files.f
exit $status
