#!/bin/sh
# Four-state reset bench on the simulator. Every flop and memory starts at X, and -nospecify
# turns the cells' timing paths and checks off, so an unknown can only come from the logic.
# Usage: tools/reset_check.sh FILES.f TOP LOG
set -eu
threads=${THREADS:-4}
exec poppy sim -f "$1" --top "$2" -nospecify --seed 1 --threads "$threads" --build-threads "$threads" > "$3" 2>&1
