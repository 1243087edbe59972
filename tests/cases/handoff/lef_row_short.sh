# The abstract one row (0.27 um) shorter than the die
awk '
  /^  SIZE / { $4 = $4 - 0.27; $0 = "  " $0 }
  { print }
' "$1/llme_slice.lef" > "$1/broken.lef" && mv "$1/broken.lef" "$1/llme_slice.lef"
cat > "$1/expect" <<'END'
check=lef
message="LEF size [0-9.]* by [0-9.]* um differs from the die"
END
