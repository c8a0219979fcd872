#!/bin/bash
# Build the missed-edge case with the sign-off bench's Verilator options and run it
# usage: tests/cases/missed_edge/run.sh BUILD_DIR

case_dir=$(cd "$(dirname "$0")" && pwd)
build=${1:?usage: $0 BUILD_DIR}
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

command -v verilator > /dev/null || { echo "CHECK FAIL verilator not found"; exit 1; }
echo "$(verilator --version)"

options="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench
    --top-module missed_edge_tb -o bench --x-initial unique --x-assign unique --output-groups 4
    --output-split-cfuncs 1000"

failed=0

# name, mux model, clock gates, expected last line
run_case() {
    local name=$1 model=$2 gated=$3 expected=$4
    local obj=$build/$name
    rm -rf "$obj"
    if ! verilator $options -GGATED=$gated --Mdir "$obj" "$case_dir/root_mux_$model.v" \
            "$case_dir/missed_edge_tb.sv" > "$build/$name.build.log" 2>&1 \
        || ! make -s -C "$obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
            >> "$build/$name.build.log" 2>&1; then
        echo "FAIL $name: build failed, see $build/$name.build.log"
        failed=1
        return
    fi
    "$obj/bench" +verilator+seed+1 > "$build/$name.log" 2>&1
    local result
    result=$(grep -E '^(MISSED EDGE|EDGES SEEN)' "$build/$name.log")
    grep '^lane 0:' "$build/$name.log" | sed "s/^/  $name: /"
    if [[ "$result" == "$expected"* ]]; then
        echo "pass $name: $result"
    else
        echo "FAIL $name: expected $expected, got '${result:-no result line}'"
        failed=1
    fi
}

run_case assign_60 assign 60 "MISSED EDGE"
run_case udp_60 udp 60 "EDGES SEEN"
run_case assign_20 assign 20 "EDGES SEEN"

if [ $failed -ne 0 ]; then
    echo "CHECK FAIL the missed edge does not show as recorded in run r4-2"
    exit 1
fi
echo "CHECK PASS the assign mux misses lane edges with 60 gated clocks and sees them with 20, the UDP mux sees them"
