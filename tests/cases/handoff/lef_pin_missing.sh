# The taker_valid pin left out of the abstract
awk '
  /^  PIN taker_valid$/ { skip = 1 }
  !skip { print }
  /^  END taker_valid$/ { skip = 0 }
' "$1/llme_slice.lef" > "$1/broken.lef" && mv "$1/broken.lef" "$1/llme_slice.lef"
cat > "$1/expect" <<'END'
check=lef
message="netlist port taker_valid has no pin in the LEF"
END
