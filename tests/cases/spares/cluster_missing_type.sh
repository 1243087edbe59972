# Cluster 01 without its XOR2x1, and the count of components one less
awk '
  /^COMPONENTS [0-9]+ ;$/ { $2 = $2 - 1 }
  /^ *- spare_01_10 / { next }
  { gsub(/ \( spare_01_10 [A-Z0-9]+ \)/, ""); print }
' "$1/layout.def" > "$1/cut.def" && mv "$1/cut.def" "$1/layout.def"
! grep -q 'spare_01_10 ' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="cluster 01 is not full: XOR2x1_ASAP7_75t_R 0 of 1"
END
