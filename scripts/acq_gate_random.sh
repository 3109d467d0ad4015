#!/bin/bash
# Random searches through the clock-gated acquisition, checked in lockstep with its ungated copy.
# Run from anywhere: scripts/acq_gate_random.sh [SEED] [SEARCHES] [SYSTEMS], with the lane count in
# ACQ_LANES (4 when unset). Exits 0 on ACQ GATE RANDOM PASS.
set -u
cd "$(dirname "$0")/.."

seed=${1:-1}
searches=${2:-300}
systems=${3:-111}
lanes=${ACQ_LANES:-4}
work=build/acq_gate_random/lanes_$lanes
mkdir -p $work

# BUILD
files="rtl/clock_gate.sv rtl/sram_256x128.sv rtl/regfile_128x64.sv rtl/code_memory.sv rtl/search_control.sv
  rtl/fe_frontend.sv rtl/ring_buffer.sv rtl/acq_code_stream.sv rtl/acq_code_generator.sv rtl/pco_lanes.sv
  rtl/fft_transpose.sv rtl/fft_twiddle_multiply.sv rtl/fft_sdf_stage.sv rtl/fft_eighth_rotation.sv
  rtl/fft_half_transform.sv rtl/doppler_fft.sv rtl/power_accumulator.sv rtl/detector.sv rtl/acquisition.sv"
models="scripts/asap7_sequential.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv"
if ! verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -O1 -j 8 --top-module acq_gate_random_tb -GACQ_LANES=$lanes \
    -o acq_gate_random --Mdir $work/obj $models $files tests/gates/acq_gate_random_tb.sv >$work/build.log 2>&1; then
    echo "acq gate random: the bench did not build"
    grep -m 5 "%Error" $work/build.log
    exit 1
fi

# RUN
$work/obj/acq_gate_random +verilator+seed+$seed +seed=$seed +searches=$searches +systems=$systems >$work/run.$seed.log 2>&1
grep "^acq gate random" $work/run.$seed.log
grep -m 3 "%Fatal\|%Error" $work/run.$seed.log
grep -q "^ACQ GATE RANDOM PASS$" $work/run.$seed.log || { echo "acq gate random: seed $seed FAILED, see $work/run.$seed.log"; exit 1; }
echo "acq gate random: seed $seed passed at $lanes lanes"
