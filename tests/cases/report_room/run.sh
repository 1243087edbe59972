#!/bin/sh
# Faults of the arbiter's report count for the event in flight, each of which the faults bench's
# report_room run must catch
# Usage, from the source root: run.sh CELL_MODELS WORK [CASES]
set -eu
models=$1
work=$2
cases=${3:-tests/cases/report_room}
bench=tests/bench/llme_faults_tb.sv

for file in design.json "$models" "$bench" tools/fault_run.sh; do
	test -s "$file" || { echo "report room faults: $file is missing" >&2; exit 1; }
done
faults=$(find "$cases" -maxdepth 1 -name '*.patch' | sort)
test -n "$faults" || { echo "report room faults: no fault patches in $cases" >&2; exit 1; }
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)

# Runs the bench on a copy of the RTL with one fault, or none, and prints the run's last BENCH line
check() {
	folder=$work/$1
	rm -rf "$folder"
	mkdir -p "$folder/rtl"
	for file in $rtl; do cp "$file" "$folder/rtl/"; done
	if [ -n "$2" ] && ! patch -p1 -F0 -s --no-backup-if-mismatch -d "$folder" < "$2" > "$folder/patch.log" 2>&1; then
		echo "patch does not apply"
		return
	fi
	{
		cat "$models"
		ls sim/*.sv
		for file in $rtl; do echo "$folder/rtl/${file##*/}"; done
		echo "$bench"
	} > "$folder/files.f"
	timeout 900 tools/fault_run.sh "$folder/files.f" llme_faults_tb "$folder/run.log" +test=report_room \
		+period_ns="$period" || true
	grep '^BENCH' "$folder/run.log" | tail -1 | grep . || echo "no verdict, see $folder/run.log"
}

mkdir -p "$work"
problems=0
verdict=$(check unfaulted "")
echo "unfaulted: $verdict"
case $verdict in
	"BENCH PASS") ;;
	*) problems=$((problems + 1)) ;;
esac
total=0
for fault in $faults; do
	name=$(basename "$fault" .patch)
	total=$((total + 1))
	verdict=$(check "$name" "$fault")
	case $verdict in
		"BENCH FAIL"*) echo "$name: caught, $verdict, first error: $(grep -m 1 '^ERROR' "$work/$name/run.log" || true)" ;;
		*) echo "$name: NOT CAUGHT, $verdict"; problems=$((problems + 1)) ;;
	esac
done

if [ "$problems" -ne 0 ]; then
	echo "REPORT ROOM FAULTS FAIL: $problems problems among $total faults and the unfaulted copy"
	exit 1
fi
echo "REPORT ROOM FAULTS PASS: $total of $total faults caught, the unfaulted copy passes"
