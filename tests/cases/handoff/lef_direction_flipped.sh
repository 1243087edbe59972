# rpt_valid turned into an input
awk '
  /^  PIN rpt_valid$/ { inside = 1 }
  inside && /DIRECTION OUTPUT/ { sub(/OUTPUT/, "INPUT"); inside = 0 }
  { print }
' "$1/llme_slice.lef" > "$1/broken.lef" && mv "$1/broken.lef" "$1/llme_slice.lef"
cat > "$1/expect" <<'END'
check=lef
message="pin rpt_valid is INPUT in the LEF and output in the netlist"
END
