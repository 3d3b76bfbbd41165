#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/solver
count=${COUNT:-4000}
mkdir -p "$out"
python3 tests/unit/solver/gen_vectors.py "$out/vectors" --count "$count" --seed "${SEED:-1}"

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module tb_solver -Mdir "$out/tb_solver" -f tests/unit/solver/files.f > "$out/tb_solver.build.log" 2>&1

status=0
for clock in free gated; do
  log="$out/tb_solver.$clock.log"
  "$out/tb_solver/Vtb_solver" +vectors="$out/vectors" +solves="$count" "+$clock" > "$log" 2>&1 || true
  if grep -q '^BENCH PASS$' "$log" && ! grep -q 'FAIL' "$log"; then
    echo "tb_solver ($clock clock): $(grep -m1 '^solves' "$log")"
  else
    echo "tb_solver ($clock clock): FAIL (see $log)"
    status=1
  fi
done
exit $status
