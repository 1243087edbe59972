#!/bin/sh
# Builds the testbench with the port trace as a two-state binary on the simulator's Verilator
# interface, as the sign-off's mutant runs are built. Assertions are left out, as there.
# Usage: tools/mutant_trace.sh FILES.f OBJ_DIR LOG
set -eu
threads=${THREADS:-4}
exec poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --no-assert --x-initial unique --x-assign unique \
	-O1 -j "$threads" --top-module llme_tb -o bench --Mdir "$2" -f "$1" > "$3" 2>&1
