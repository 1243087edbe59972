# No VSS pin in the abstract
awk '
  /^  PIN VSS$/ { skip = 1 }
  !skip { print }
  /^  END VSS$/ { skip = 0 }
' "$1/llme_slice.lef" > "$1/broken.lef" && mv "$1/broken.lef" "$1/llme_slice.lef"
cat > "$1/expect" <<'END'
check=lef
message="supply pin VSS is missing"
END
