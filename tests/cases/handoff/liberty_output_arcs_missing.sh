# taker_ready without its clock-to-output arcs
awk '
  /^    pin\("/ { pin = ($0 ~ /pin\("taker_ready"\)/) }
  pin && /^      timing\(\) \{/ { skip = 1; depth = 0 }
  skip {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) skip = 0
    next
  }
  { print }
' "$1/llme_slice_SS.lib" > "$1/broken.lib" && mv "$1/broken.lib" "$1/llme_slice_SS.lib"
cat > "$1/expect" <<'END'
check=liberty
message="taker_ready late clock-to-output is [0-9.]* in the flat design and none in the view"
END
