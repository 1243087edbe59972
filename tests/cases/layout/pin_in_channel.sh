# A venue-time pin moved into the channel in front of the fine wheel's pins
awk '
  /^ *- vt_time\[0\] / { moving = 1 }
  moving && /PLACED \(/ { sub(/PLACED \( [0-9]+ /, "PLACED ( 45000 "); moving = 0 }
  { print }
' "$1/placed.def" > "$1/moved.def" && mv "$1/moved.def" "$1/placed.def"
cat > "$1/expect" <<'END'
stage=placed
message="pin vt_time\[0\] at 45.00 .* is in front of a macro or in a macro channel"
END
