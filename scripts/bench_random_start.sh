#!/bin/bash
# The chip bench on the RTL from random power-up states, with the RTL's own checks compiled in.
# Run from anywhere: scripts/bench_random_start.sh [RUNS] [SEEDS]. Exits 0 when every run passes.
set -u
cd "$(dirname "$0")/.."

runs=${1:-"errors reset_core"}
seeds=${2:-"1 2 3"}
work=build/bench_random_start
mkdir -p $work

# BUILD
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
models="scripts/asap7_sequential.sv tb/models/*.sv"
if ! verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -O1 -j 8 --top-module gnss_baseband_tb -Itb \
    -o bench --Mdir $work/obj $models $files >$work/build.log 2>&1; then
    echo "bench random start: the bench did not build"
    grep -m 5 "%Error" $work/build.log
    exit 1
fi

# RUN
# Every register and memory starts from a random value, as in sign-off's gate-level runs.
status=0
for run in $runs; do
    for seed in $seeds; do
        log=$work/$run.$seed.log
        timeout 300 $work/obj/bench +verilator+rand+reset+2 +verilator+seed+$seed +test=$run +period_ns=1.0 >$log 2>&1
        # Verilator's own report lines start with a dash and follow the bench's last line.
        if [ "$(grep -v '^- ' $log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Fatal\|%Error\|Assertion failed" $log; then
            echo "bench random start: $run seed $seed passed"
        else
            echo "bench random start: $run seed $seed FAILED, see $log"
            grep -m 3 "BENCH FAIL\|%Fatal\|%Error\|Assertion failed" $log
            status=1
        fi
    done
done
exit $status
