# taker_valid's setup arc 10 ps larger than the block needs
awk -F, '
  /^    pin\("/ { pin = ($0 ~ /pin\("taker_valid"\)/) }
  pin && /timing_type : / { setup = ($0 ~ /setup_rising/) }
  pin && setup && /^ values\("/ { table = 1 }
  table {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
      out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + 10)
      line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
    if ($0 ~ /\);$/) table = 0
  }
  { print }
' "$1/llme_slice_SS.lib" > "$1/broken.lib" && mv "$1/broken.lib" "$1/llme_slice_SS.lib"
cat > "$1/expect" <<'END'
check=liberty
message="taker_valid setup is -[0-9.]* ps in the flat design and -[0-9.]* ps in the view"
END
