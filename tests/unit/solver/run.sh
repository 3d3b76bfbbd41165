#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=build/solver
count=${COUNT:-4000}
mkdir -p "$out"
python3 tests/unit/solver/gen_vectors.py "$out/vectors" --count "$count" --seed "${SEED:-1}"

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
  --top-module tb_solver -Mdir "$out/tb_solver" -f tests/unit/solver/files.f > "$out/tb_solver.build.log" 2>&1
"$out/tb_solver/Vtb_solver" +vectors="$out/vectors" +solves="$count" > "$out/tb_solver.log" 2>&1 || true
if grep -q '^BENCH PASS$' "$out/tb_solver.log" && ! grep -q 'FAIL' "$out/tb_solver.log"; then
  echo "tb_solver: $(grep -m1 '^solves' "$out/tb_solver.log")"
else
  echo "tb_solver: FAIL (see $out/tb_solver.log)"
  exit 1
fi
