#!/bin/sh
# eqcheck of a flow netlist against the RTL: tools/equiv.sh NETLIST FOLDER (settings from the Makefile)
set -eu

netlist=$(realpath "$1")
repo=$(pwd)
mkdir -p "$2"

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with every input one level below.
folder=$(realpath "$2")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log" "$folder/eqcheck.out"
mkdir -p "$folder/in"

rtl=""
for file in $RTL_FILES; do
  rtl="$rtl $(realpath "$file")"
done
lib_flags=""
lib_list=""
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  lib=$(realpath "$lib")
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Reference and candidate, both without the scan outputs
gatesyn ref --top "$TOP" -G "WINDOW_DEPTH=$WINDOW_DEPTH" $lib_flags --remove-port scan_out \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $rtl
tclsh "$repo/scripts/remove_ports.tcl" "$netlist" "$folder/in/net.v" "$TOP" scan_out
cp -r "$SYNTH_DIR/stages" "$folder/in/stages"

sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$lib_list|" -e "s|@THREADS@|$THREADS|" \
  -e "s|@WALL@|$EQUIV_WALL_SECONDS|" "$repo/tools/equiv_job.yaml" > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -h "Verdict" eqcheck.log 2>/dev/null | tail -1)
echo "${verdict:-eqcheck ended with $status and no verdict}"
exit $status
