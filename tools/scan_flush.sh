#!/bin/sh
# Scan flush bench on the simulator, from X. -nospecify turns the cells' timing paths and
# checks off, while the flop delays of the model copies stay.
# Usage: tools/scan_flush.sh FILES.f TOP LOG
set -eu
threads=${THREADS:-4}
exec poppy sim -f "$1" --top "$2" -nospecify --seed 1 --threads "$threads" --build-threads "$threads" > "$3" 2>&1
