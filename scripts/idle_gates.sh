#!/bin/sh
# usage: scripts/idle_gates.sh [RTL_DIR] [OUT_DIR] [RUN...]
rtl=${1:-rtl}
out=${2:-build/checks/dfly_row/idle_gates}
shift 2 2>/dev/null
runs=${*:-workload}
checker=$(dirname "$0")/idle_gates.sv
report=$out/idle_gates.txt
mkdir -p "$out"

finish() {
  echo "$1" >> "$report"
  echo "$1"
  [ "${1%% *}" = PASS ]
  exit $?
}

echo "row-top clock gates after traffic, RTL in $rtl, runs: $runs" > "$report"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$rtl/#g")
for file in $sources tb/models/fakeregfile_128x64.sv tb/dfly_tb_pkg.sv tb/dfly_row_tb.sv "$checker"; do
  [ -f "$file" ] || finish "FAIL idle_gates dfly_row: missing $file"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP \
  --top-module dfly_row_tb --Mdir "$out/obj" -o bench -j "${THREADS:-1}" \
  "$checker" tb/models/fakeregfile_128x64.sv $sources tb/dfly_tb_pkg.sv tb/dfly_row_tb.sv \
  > "$out/build.log" 2>&1 || finish "FAIL idle_gates dfly_row: verilator failed, see $out/build.log"

status=PASS
for run in $runs; do
  log=$out/$run.log
  "$out/obj/bench" +test=$run +period_ns=0.943 > "$log" 2>&1
  grep '^idle_gates: ' "$log" | sed "s/^idle_gates: /$run: /" >> "$report"
  if ! tail -n 20 "$log" | grep -q '^BENCH PASS'; then
    echo "$run: the bench run failed, see $log" >> "$report"
    status=FAIL
  fi
  grep -q '^idle_gates: PASS' "$log" || status=FAIL
done
if [ $status = PASS ]; then
  finish "PASS idle_gates dfly_row: $(grep -c ': PASS' "$report") runs, every row-top gate closed after traffic"
fi
finish "FAIL idle_gates dfly_row: $(grep -m1 -E ': (FAIL|the bench)' "$report")"
