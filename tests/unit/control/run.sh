#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
out=build/control
mkdir -p "$out"

options="--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/1ps -j 4"

verilator $options --top-module tb_control_cells -Mdir "$out/cells_vl" -f tests/unit/control/cells.f > "$out/cells_build.log" 2>&1
verilator $options --top-module tb_control_port -Mdir "$out/port_vl" -f tests/unit/control/port.f > "$out/port_build.log" 2>&1

status=0
run() {
  log="$out/$1.log"
  shift
  "$@" > "$log" 2>&1 || true
  if grep -q "^PASS" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
    echo "pass $(basename "$log" .log)"
  else
    echo "FAIL $(basename "$log" .log)"
    status=1
  fi
}

for seed in 1 2 3; do
  run "cells_seed$seed" "$out/cells_vl/Vtb_control_cells" +seed=$seed
done
for seed in 1 2 3 4 5 6 7 8; do
  run "port_seed$seed" "$out/port_vl/Vtb_control_port" +seed=$seed
done
# A slow core clock exercises every phase of the handshake
run "port_slow_core" "$out/port_vl/Vtb_control_port" +seed=9 +core_ps=7919
run "port_very_slow_core" "$out/port_vl/Vtb_control_port" +seed=10 +core_ps=23011

exit $status
