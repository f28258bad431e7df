#!/bin/bash
# ----------------------------------------------------------------------
# stage_cycles.sh  Stage cycles per tile from bench runs
# ----------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build}
out_dir=$build_dir/checks/stage_cycles
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=("test=workload")

fail() {
    echo "stage_cycles FAIL $*"
    exit 1
}

command -v verilator >/dev/null || fail "verilator is not installed"
mkdir -p "$out_dir"

# ======================================================================
# Build
# ======================================================================

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
    fail "design.json has no file list"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module stage_cycles_tb \
    -j 4 --Mdir "$out_dir/obj" tb/stage_cycles_tb.sv tb/quarto_ans_tb.sv tb/macros/*.v \
    tb/cells/ICGx1_ASAP7_75t_R.v $rtl >"$out_dir/build.log" 2>&1 || fail "build failed, see $out_dir/build.log"

# ======================================================================
# Runs
# ======================================================================

# The clk_core period is the one that sign-off gives the bench
for test in "${tests[@]}"; do
    name=${test//[ +]/_}
    log=$out_dir/$name.log
    timeout 300 "$out_dir/obj/Vstage_cycles_tb" $(printf '+%s ' $test) +period_ns=0.943 >"$log" 2>&1 ||
        fail "$test did not finish, see $log"
    grep -q '^BENCH PASS' "$log" || fail "$test did not pass, see $log"
    grep -q '^BENCH FAIL' "$log" && fail "$test failed, see $log"
    grep -q '^STAGES ' "$log" || fail "$test printed no stage cycles"
    echo "== $test"
    grep -E '^(STAGES|FIGURE cycles_per_tile)' "$log"
done
