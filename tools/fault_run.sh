#!/bin/sh
# Runs a testbench on a faulted copy of the RTL in the four-state simulator. SYNTHESIS is defined,
# which leaves out the report unit's buffer check, so that only the bench's own checks can fail
# the run, as in the sign-off's mutant runs. The record memory starts with random words.
# Usage: tools/fault_run.sh FILES.f TOP LOG [PLUSARGS]
set -eu
files=$1
top=$2
log=$3
shift 3
threads=${THREADS:-4}
exec poppy sim -f "$files" --top "$top" -D SYNTHESIS -nospecify --seed 1 +sram_random_power_up \
	--threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
