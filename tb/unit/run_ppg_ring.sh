#!/bin/sh
# Builds and runs the ring unit testbenches in Verilator on several clock pairs.
# Usage: run_ppg_ring.sh BUILD_DIR [node|top|master ...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?build folder}
shift
benches=${*:-node top master}
mkdir -p "$build"

ring_rtl="$root/rtl/ppg_ring_port.v $root/rtl/ppg_cdc_hold.v $root/rtl/ppg_cdc_snapshot.v $root/rtl/ppg_sync.v"

# build NAME TOP [verilator options] FILES
build() {
    name=$1
    top=$2
    shift 2
    verilator --binary --timing -j 1 -Wno-fatal -Wno-WIDTH -Wno-PINCONNECTEMPTY \
        --output-split 0 --output-split-cfuncs 0 -I"$root/tb/unit" \
        --top-module "$top" -Mdir "$build/$name" -o tb "$@" > "$build/$name.log" 2>&1
}

# run NAME PLUSARGS: a run fails unless it ends in PASS
run() {
    name=$1
    shift
    echo "$name $*"
    "$build/$name/tb" "$@" > "$build/run.log" 2>&1 || true
    grep -E "testbench:|ERROR" "$build/run.log" | tail -3
    tail -n 20 "$build/run.log" | grep -q "^PASS" || { echo "FAIL"; exit 1; }
}

# Clock pairs: the plan's 1.0 and 10.0 ns, a non-integer ratio, and a core
# clock slower than the ring, which keeps transfers unacknowledged for a frame.
for bench in $benches; do
    case $bench in
        node)
            for order in 2 5; do
                build node_order$order ppg_ring_node_tb -GORDER=$order \
                    "$root/tb/unit/ppg_ring_node_tb.sv" "$root/rtl/ppg_ring_node.v" $ring_rtl
                run node_order$order +seed=1
                run node_order$order +seed=2 +clk_ps=1370 +ring_ps=9130
                run node_order$order +seed=3 +clk_ps=21300 +ring_ps=10000 +frames=150
            done
            ;;
        top)
            build top ppg_top_regs_tb "$root/tb/unit/ppg_top_regs_tb.sv" "$root/rtl/ppg_top_regs.v" $ring_rtl
            run top +seed=1
            run top +seed=2 +clk_ps=1370 +ring_ps=9130
            run top +seed=3 +clk_ps=21300 +ring_ps=10000 +frames=150
            ;;
        master)
            build master ppg_ring_master_tb "$root/tb/unit/ppg_ring_master_tb.sv" \
                "$root/rtl/ppg_ring_master.v" "$root/rtl/ppg_ring_node.v" "$root/rtl/ppg_top_regs.v" $ring_rtl
            run master +seed=1
            run master +seed=2 +clk_ps=1370 +ring_ps=9130
            run master +seed=3 +clk_ps=21300 +ring_ps=10000 +frames=100
            ;;
        *)
            echo "unknown bench $bench"
            exit 1
            ;;
    esac
done
echo "ring testbenches passed"
