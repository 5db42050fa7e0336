#!/usr/bin/env bash
# Builds and runs one of the block's own top-level tests in Verilator: run_top_test.sh TEST [RTL_DIR]
set -euo pipefail

test=$1
rtl=${2:-rtl}
work=${TOP_TEST_DIR:-build/tests/$test}

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 --top-module "$test" \
  --Mdir "$work" -o sim "${files[@]/#rtl\//$rtl/}" rtl/models/*.sv tests/icg_model.sv "tests/$test.sv" \
  > "$work/build.log" 2>&1 || { echo "BENCH FAIL: $test did not build, see $work/build.log"; exit 1; }
"$work/sim" | tee "$work/run.log"
tail -n 5 "$work/run.log" | grep -q '^BENCH PASS' || exit 1
! grep -q 'BENCH FAIL' "$work/run.log"
