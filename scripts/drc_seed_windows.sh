#!/usr/bin/env bash
# Windows that a drc draw picks, for choosing seeds: usage CONFIG OUT SEED... [-- -D NAME=VALUE ...]
#
# The sign-off drc check cuts its windows from the GDS within about a minute of
# its start and then runs the deck on each. To learn which windows a seed
# picks, the run is stopped once its window files are written; such a run
# judges nothing. The seeds chosen from these lists are then run in full.
set -euo pipefail
config=$1
out=$2
shift 2
seeds=()
while (($#)) && [[ $1 != -- ]]; do
  seeds+=("$1")
  shift
done
[[ ${1:-} == -- ]] && shift
mkdir -p "$out"

for seed in "${seeds[@]}"; do
  [[ -s $out/seed_$seed.txt ]] && continue
  run=$out/run_$seed
  setsid signoff run "$config" "$@" --only drc --seed "$seed" -j 1 --out "$run" > "$run.log" 2>&1 &
  pid=$!
  for ((i = 0; i < 120; i++)); do
    sleep 5
    count=$(ls "$run"/drc/window*.gds 2>/dev/null | wc -l || true)
    ((count >= 65)) && break
  done
  sleep 5
  kill -- -"$pid" 2>/dev/null || true
  wait "$pid" 2>/dev/null || true
  $PYTHON_EXE scripts/drc_windows.py --list "seed$seed=$run/drc" > "$out/seed_$seed.txt"
  rm -rf "$run"
done
