#!/usr/bin/env bash
# Builds and runs one of the bank's own tests in Verilator: run_bank_test.sh TEST [RTL_DIR]
set -euo pipefail

test=$1
rtl=${2:-rtl}
work=${BANK_TEST_DIR:-build/tests/$test}

files=(rmu_pkg.sv rmu_clock_gate.sv rmu_sram_256x64.sv rmu_sram_128x64_1r1w.sv
       models/fakeram_256x64.sv models/fakeregfile_128x64.sv rmu_bank_install_queue.sv
       rmu_bank_replay.sv rmu_bank_counter.sv rmu_bank.sv)

rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 --top-module "$test" \
  --Mdir "$work" -o sim "${files[@]/#/$rtl/}" tests/icg_model.sv "tests/$test.sv" > "$work/build.log" 2>&1 \
  || { echo "BENCH FAIL: $test did not build, see $work/build.log"; exit 1; }
"$work/sim" | tee "$work/run.log"
tail -n 5 "$work/run.log" | grep -q '^BENCH PASS' || exit 1
! grep -q 'BENCH FAIL' "$work/run.log"
