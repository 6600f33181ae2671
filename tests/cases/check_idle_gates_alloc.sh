#!/bin/sh
# A copy of the RTL whose allocator state gate stays open once a tile has requested; idle_gates.sh must reject it.
set -e
out=$1
rm -rf "$out"
mkdir -p "$out"
cp rtl/*.sv "$out"/
sed -i "s/^        column_hot_any_q\[tile\] <= |column_hot\[tile\];$/        column_hot_any_q[tile] <= 1'b1;/" "$out/row_alloc.sv"
changed=$(diff rtl/row_alloc.sv "$out/row_alloc.sv" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "check_idle_gates_alloc: expected to change one line of row_alloc.sv, changed $changed"
  exit 1
fi
