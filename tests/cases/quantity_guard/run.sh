#!/bin/sh
# Hand-made faults of the quantity guard, each of which the patched bench's quantity_guard run must catch
# Usage, from the source root after make bench-src: run.sh CELL_MODELS WORK [CASES]
set -eu
models=$1
work=$2
cases=${3:-tests/cases/quantity_guard}
design=build/bench/design.json

for file in "$design" "$models" tools/mutant_trace.sh; do
	test -s "$file" || { echo "quantity guard faults: $file is missing" >&2; exit 1; }
done
faults=$(find "$cases" -maxdepth 1 -name '*.patch' | sort)
test -n "$faults" || { echo "quantity guard faults: no fault patches in $cases" >&2; exit 1; }
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Builds the patched RTL with one fault, or none, and prints the run's first BENCH line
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
		for file in $bench; do echo "$file"; done
	} > "$folder/files.f"
	if ! tools/mutant_trace.sh "$folder/files.f" "$folder/obj" "$folder/build.log" || ! test -x "$folder/obj/bench"; then
		echo "build failed, see $folder/build.log"
		return
	fi
	timeout 900 "$folder/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 +test=quantity_guard \
		+period_ns="$period" > "$folder/run.log" 2>&1 || true
	grep -m 1 '^BENCH' "$folder/run.log" || echo "no verdict, see $folder/run.log"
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
		"BENCH FAIL"*) echo "$name: caught, $verdict" ;;
		*) echo "$name: NOT CAUGHT, $verdict"; problems=$((problems + 1)) ;;
	esac
done

if [ "$problems" -ne 0 ]; then
	echo "QUANTITY GUARD FAULTS FAIL: $problems problems among $total faults and the unfaulted copy"
	exit 1
fi
echo "QUANTITY GUARD FAULTS PASS: $total of $total faults caught, the unfaulted copy passes"
