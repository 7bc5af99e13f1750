#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || exit 1
out=${2:-$root/build/status_crossing}
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$SECONDS

verilator --binary --timing --timescale 1ns/10fs -j 2 \
  --top-module tb --Mdir "$out/obj" -o status_crossing \
  "$rtl/macsec_pkg.sv" "$rtl/clock_mux.sv" "$rtl/test_access.sv" \
  "$here/sync_2ff_late.sv" "$here/tb.sv" > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/status_crossing" ]; then
  tail -20 "$out/build.log"
  echo "BENCH FAIL build, see $out/build.log"
  exit 1
fi

# the sweep without a late bit gives the synchronizer's width
"$out/obj/status_crossing" > "$out/none.log" 2>&1
status=$?
grep -E '^(BENCH|no late bit)' "$out/none.log"
failed=0
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/none.log"; then
  failed=1
fi
width=$(sed -n 's/^status synchronizer width \([0-9]*\)$/\1/p' "$out/none.log")
if [ -z "$width" ]; then
  echo "BENCH FAIL no synchronizer width in $out/none.log"
  exit 1
fi

for ((bit = 0; bit < width; bit++)); do
  "$out/obj/status_crossing" +late_instance=u_status_sync +late_bit=$bit > "$out/late_$bit.log" 2>&1
  status=$?
  grep -E '^(BENCH|late bit)' "$out/late_$bit.log"
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/late_$bit.log"; then
    failed=1
  fi
done

echo "status crossing: $((width + 1)) sweeps in $((SECONDS - start)) s"
exit $failed
