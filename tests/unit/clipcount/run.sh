#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${OUT:-build/clipcount}
counter=${COUNTER:-rtl/pdm_clip_count.sv}
mkdir -p "$out"

status=0
run_bench() {
  local name=$1 width=$2 cycles=$3
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
      --top-module tb_clip_count -GWIDTH="$width" -Mdir "$out/$name" \
      "$counter" tests/unit/clipcount/tb_clip_count.sv > "$out/$name.build.log" 2>&1; then
    echo "$name: FAIL (build, see $out/$name.build.log)"
    status=1
    return
  fi
  "$out/$name/Vtb_clip_count" +cycles="$cycles" +seed="${SEED:-1}" > "$out/$name.log" 2>&1 || true
  if grep -q '^PASS$' "$out/$name.log"; then
    echo "$name: $(grep -m1 'cycles checked' "$out/$name.log")"
  else
    echo "$name: FAIL (see $out/$name.log)"
    status=1
  fi
}

run_bench width4 4 20000
run_bench width5 5 20000
# all ones is out of reach at the block's width, so this run covers the clear rule and random increments
run_bench width32 32 400
exit $status
