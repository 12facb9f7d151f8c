#!/bin/sh
# Builds and runs the sequencer unit testbench in Verilator.
# Usage: run_ppg_sequencer.sh BUILD_DIR [+sweep=PASSES]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?build folder}
shift
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-INITIALDLY \
    --top-module ppg_sequencer_tb -Mdir "$build/ppg_sequencer_tb" -o tb \
    "$root/tb/unit/ppg_sequencer_tb.sv" "$root/rtl/ppg_sequencer.v" > "$build/ppg_sequencer_tb.log"
"$build/ppg_sequencer_tb/tb" "$@"
