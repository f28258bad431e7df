#!/bin/bash
# ----------------------------------------------------------------------
# xprop_sim.sh  Four-state reset simulation in Icarus
# ----------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

view=${1:-rtl}
shift
plusargs=("$@")

build_dir=${BUILD_DIR:-build}
netlist=${XPROP_NETLIST:-$build_dir/synth/quarto_ans.v}
out_dir=${XPROP_OUT_DIR:-$build_dir/checks/xprop_$view}
time_limit=${XPROP_TIME_LIMIT:-900}

fail() {
    echo "xprop_$view FAIL $*"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$out_dir"

# ======================================================================
# Sources
# ======================================================================

bench=tests/xprop/xprop_tb.sv
macros=(tb/macros/*.v)

case $view in
rtl)
    design=(rtl/*.sv tb/cells/*.v)
    ;;
netlist)
    [ -f "$netlist" ] || fail "$netlist is missing"
    kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
    [ -d "$kit" ] || fail "no ASAP7 cell models at $kit"
    cell_dir=$out_dir/cells
    rm -rf "$cell_dir"
    mkdir -p "$cell_dir"

    # The kit ships RVT models only. Each Vt flavour gets a renamed copy
    # here, outside the repository. The specify blocks and the gates that
    # only feed them are dropped, and the delayed inputs of the timing
    # checks become the pins. Flop and latch outputs get 10 ps, because
    # with zero-delay cells a flop behind a clock gate samples after its
    # driver has already changed.
    for flavour in R L SL; do
        for model in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
                -e '/^\s*\/\/ Timing/,/^\s*endspecify/d' \
                -e 's/\bdelayed_//g' \
                -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
                "$model" >"$cell_dir/$(basename "$model" .v)_$flavour.v"
        done
    done

    # Taps, fillers and decaps have no function and no model
    grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)\b' "$netlist" \
        | sort -u | sed 's/^\s*\(.*\)/module \1;\nendmodule/' >"$cell_dir/physical_cells.v"

    design=("$netlist" "$cell_dir"/*.v)
    ;;
*)
    fail "view '$view' is neither rtl nor netlist"
    ;;
esac

# ======================================================================
# Build and run
# ======================================================================

iverilog -g2012 -s xprop_tb -o "$out_dir/xprop.vvp" "$bench" "${design[@]}" "${macros[@]}" \
    >"$out_dir/build.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out_dir/build.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $out_dir/build.log"

timeout "$time_limit" vvp -n "$out_dir/xprop.vvp" "${plusargs[@]}" >"$out_dir/run.log" 2>&1
status=$?
cat "$out_dir/run.log"
[ $status -ne 124 ] || fail "no result within $time_limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"

# ======================================================================
# Verdict
# ======================================================================

if grep -q '^XPROP FAIL' "$out_dir/run.log" || ! grep -q '^XPROP PASS' "$out_dir/run.log"; then
    fail "$(grep -m1 '^XPROP' "$out_dir/run.log" || echo 'the bench gave no verdict')"
fi
echo "xprop_$view PASS $(grep -m1 '^samples' "$out_dir/run.log")"
