#!/bin/bash
# every CI step runs even when an earlier one fails; the closing line counts them
set -u -o pipefail
threads=${THREADS:-4}
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (build/ci/$name.log)"
    tail -n 25 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# function at both levels, mutants and coverage included, beside the slice flow
signoff run signoff/macsec_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top -j 5 > build/ci/signoff_top.log 2>&1 &
top_job=$!
signoff run signoff/macsec_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_slice -j 5 > build/ci/signoff_slice.log 2>&1 &
slice_job=$!

# slice flow through placement, with the floorplan and scan-target check
step slice_flow make ci-slice THREADS="$threads"
step slice_early signoff run signoff/macsec_slice.toml --early build/macsec_slice/place.odb --out build/signoff/ci_slice_early
step top_synth make top-synth THREADS="$threads"
step status_crossing make status-crossing
step top_early signoff run signoff/macsec_top.toml --early build/macsec_top/synth.v --out build/signoff/ci_top_early

for job in top slice; do
  pid_var=${job}_job
  if wait "${!pid_var}"; then
    echo "PASS  signoff_$job"
    passed=$((passed + 1))
  else
    echo "FAIL  signoff_$job (build/ci/signoff_$job.log)"
    failed=$((failed + 1))
  fi
  tail -n 6 "build/ci/signoff_$job.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
