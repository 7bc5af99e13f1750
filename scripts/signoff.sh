#!/bin/bash
set -u -o pipefail

work=$CHECKS
stubs=${SIGNOFF_STUBS:-}
cores=${SIGNOFF_CORES:-15}

max() {
  local value result=0
  for value; do
    ((value > result)) && result=$value
  done
  echo $result
}

# Threads at once are first each level's layout beside the other level's lighter steps, then the
# top's sign-off, or the flat timing's two sessions after it, beside the lane of checks and
# hand-off and three simulations of one thread each.
layout_threads=$(max "$THREADS" "$ROUTE_THREADS")
first=$((layout_threads + $(max "$THREADS" "$SIGNOFF_SLICE_THREADS" "$CHECK_THREADS")))
second=$(($(max "$SIGNOFF_TOP_THREADS" $((2 * CHECK_THREADS))) + $(max "$THREADS" "$CHECK_THREADS") + 3))
if ((first > cores || second > cores)); then
  echo "signoff: $first and then $second threads at once, more than $cores cores"
  echo "0 passed, 1 failed"
  exit 1
fi

rm -rf "$work/status"
mkdir -p "$work/logs" "$work/status"
table=$work/steps.tsv
printf 'step\tthreads\tstart\tend\twall\tresult\n' > "$table"
started=$(date +%s)
echo "signoff: started $(date -u '+%Y-%m-%d %H:%M') UTC, $first threads at most, then $second"

clock() {
  printf '%d:%02d:%02d' $(($1 / 3600)) $(($1 / 60 % 60)) $(($1 % 60))
}

# SIGNOFF_STUBS names a folder with a stand-in for each step, which is given the step's command
run() {
  if [ -n "$stubs" ]; then
    "$stubs/$name" "$@"
  else
    "$@"
  fi
}

target() {
  run "$MAKE" --no-print-directory "$@"
}

# signoff exits 0 on OPEN, and only a last line SIGNOFF PASS counts
release() {
  run signoff run "$1" --release -j "$2" --out "$3" && tail -n 1 "$log" | grep -q '^SIGNOFF PASS'
}

# A step waits for the steps named as its inputs and runs even when one of them failed, so that
# it fails on its own missing input or gives what it can. Its log then names the failed input.
step() {
  local name=$1 threads=$2 inputs=$3 input failed= start end result line
  local log=$work/logs/$name.log
  shift 3
  for input in ${inputs//,/ }; do
    until [ -s "$work/status/$input" ]; do
      sleep 1
    done
    [ "$(< "$work/status/$input")" = PASS ] || failed+=" $input"
  done

  start=$(date +%s)
  if [ -n "$failed" ]; then
    echo "input step failed:$failed" > "$log"
  else
    : > "$log"
  fi
  if "$@" >> "$log" 2>&1 < /dev/null; then
    result=PASS
  else
    result=FAIL
  fi
  end=$(date +%s)

  # the step's own last line, not make's error line after it
  line=$(grep -Ev '^make(\[[0-9]+\])?: \*\*\* ' "$log" | tail -n 1)
  if [ $result = PASS ]; then
    printf 'PASS  %s\n      %s\n' "$name" "$line"
  else
    printf 'FAIL  %s (%s)\n      %s\n' "$name" "$log" "$line"
  fi
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$threads" "$(clock $((start - started)))" \
    "$(clock $((end - started)))" "$(clock $((end - start)))" $result >> "$table"
  echo $result > "$work/status/$name"
}

# The slice's cts.odb is the only slice file among the top's prerequisites (its later files are
# only hashed), so every make after slice_tree takes it as old (-o) and none remakes it or starts
# a slice stage before it.
tree=(-o "$SLICE_TREE")

# layouts, the slice's sign-off and its own checks
(
  step slice_tree "$THREADS" "" target slice-cts
  step slice_layout "$layout_threads" slice_tree target "${tree[@]}" slice-final
  step signoff_slice "$SIGNOFF_SLICE_THREADS" slice_layout \
    release signoff/macsec_slice.toml "$SIGNOFF_SLICE_THREADS" "$SIGNOFF_SLICE_OUT"
  step slice_utilization "$CHECK_THREADS" slice_layout target check-slice-utilization
  step sim-shift-slice 1 slice_layout target sim-shift-slice
  step sim-bist-slice 1 slice_layout target sim-bist-slice
) &
(
  step top_synth "$THREADS" "" target top-synth
  step top_route_global "$THREADS" slice_tree,top_synth target "${tree[@]}" top-route-global
  # detailed routing after the slice's, since each router takes 8 threads and 15 to 19 GB
  step top_layout "$layout_threads" slice_layout,top_route_global target "${tree[@]}" top-final top-gds
) &
wait

# Sign-off's verdict is no input of a check, since its folder is written either way. From here on
# only the second lane's makes reach the layouts' rules, one at a time, because the checks and
# simulations are phony targets without prerequisites.
(
  step signoff_top "$SIGNOFF_TOP_THREADS" slice_layout,top_layout \
    release signoff/macsec_top.toml "$SIGNOFF_TOP_THREADS" "$SIGNOFF_TOP_OUT"
  step flat_timing $((2 * CHECK_THREADS)) slice_layout,top_layout,signoff_top target check-flat-timing
) &
(
  step top_ir "$THREADS" top_route_global target top-ir
  step ir_drop "$CHECK_THREADS" slice_layout,top_ir target check-ir-drop
  step slvt_share "$CHECK_THREADS" slice_layout,top_layout target check-slvt-share
  step scan_chains "$CHECK_THREADS" slice_layout,top_layout target check-scan-chains
  step handoff "$THREADS" slice_layout,top_layout target handoff
  step handoff_compare "$THREADS" handoff target handoff-compare
  step clock_tree "$CHECK_THREADS" slice_layout,top_layout,signoff_top target check-clock-tree
) &
step sim-shift-top 1 slice_layout,top_layout target sim-shift-top &
step sim-bist-top 1 slice_layout,top_layout target sim-bist-top &
step sim-four-state 1 slice_layout,top_layout target sim-four-state &
wait

# wall times, by start
total=$(clock $(($(date +%s) - started)))
echo
{
  head -n 1 "$table"
  tail -n +2 "$table" | sort -s -t $'\t' -k3,3V
  printf 'run\t\t0:00:00\t%s\t%s\t\n' "$total" "$total"
} | awk -F '\t' '{ printf "%-18s %7s %9s %9s %9s  %s\n", $1, $2, $3, $4, $5, $6 }'
passed=$(grep -c $'\tPASS$' "$table")
failed=$(grep -c $'\tFAIL$' "$table")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
