#!/bin/sh
# Four-state reset bench on the simulator. Every flop and memory starts at X, and -nospecify
# turns the cells' timing paths and checks off, so an unknown can only come from the logic. The
# record memory's model alone starts with random words (+sram_random_power_up), as the silicon
# does, because the design takes each id's first generation from it.
# Usage: tools/reset_check.sh FILES.f TOP LOG
set -eu
threads=${THREADS:-4}
exec poppy sim -f "$1" --top "$2" -nospecify --seed 1 +sram_random_power_up --threads "$threads" --build-threads "$threads" > "$3" 2>&1
