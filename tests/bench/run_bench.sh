#!/bin/bash
# Builds the top-level testbench with Verilator and runs every plusargs entry of design.json's bench.
# Usage: tests/bench/run_bench.sh [plusargs entry ...]
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root"
build=build/bench/verilator
mkdir -p "$build"

# Sources and runs from design.json
python3 - "$build" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
models = ["tb/models/ICGx2_ASAP7_75t_R.v", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x256.sv"]
with open(f"{sys.argv[1]}/files.f", "w") as handle:
    handle.write("\n".join(design["files"] + models + bench["files"]) + "\n")
with open(f"{sys.argv[1]}/runs.txt", "w") as handle:
    handle.write("\n".join(bench["plusargs"]) + "\n")
with open(f"{sys.argv[1]}/period.txt", "w") as handle:
    handle.write(f"{design['clocks'][0]['period_ns']}\n")
EOF

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module curassow_pdm_tb -f "$build/files.f" --Mdir "$build/obj" -o bench -j 4 > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$build/runs.txt"
fi
period=$(cat "$build/period.txt")

# One run per entry
failed=0
passed=0
while IFS= read -r entry; do
  [ -n "$entry" ] || continue
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" $entry "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^- |^FIGURE ' "$log" | tail -1)
  shown=$verdict
  if [ "$verdict" != "BENCH PASS" ]; then
    shown=$(grep -m1 'BENCH FAIL' "$log" || echo "$verdict")
  fi
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$shown"
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < "$build/runs.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
