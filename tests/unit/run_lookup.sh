#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT:-$root/build/unit/lookup}
mkdir -p "$out"

# Three threads on cores of their own
cpus=${UNIT_CPUS:-5-7}
taskset -c "$cpus" verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lookup_tb -Mdir "$out/obj" -o lookup_tb \
  "$rtl/msc_pkg.sv" \
  "$rtl/msc_sram_256x64.sv" \
  "$rtl/msc_clock_gate.sv" \
  "$rtl/req_queue.sv" \
  "$rtl/tag_pipe.sv" \
  "$rtl/miss_ctl.sv" \
  "$rtl/steer.sv" \
  "$root/tb/models/fakeram_256x64.sv" \
  "$root/tests/unit/cells/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/unit/lookup_tb.sv" > "$out/build.log" 2>&1 || { grep -m 20 '%Error' "$out/build.log"; exit 1; }

taskset -c "${cpus%%-*}" "$out/obj/lookup_tb" "$@" | tee "$out/run.log"

# A run without its closing verdict is a failure.
grep -q "^lookup_tb: PASS$" "$out/run.log"

# The replacement races of the random mix move with the metadata latency,
# so the mix runs again at the other latencies from 12 to 15 cycles.
for latency in 12 13 14 15; do
  taskset -c "${cpus%%-*}" "$out/obj/lookup_tb" +meta_latency=$latency "$@" > "$out/run_$latency.log"
  echo "metadata latency $latency: $(grep -E '^lookup_tb: (PASS|FAIL)' "$out/run_$latency.log")"
  grep -q "^lookup_tb: PASS$" "$out/run_$latency.log"
done
