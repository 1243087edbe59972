# The taker_valid pin two M4 tracks (0.096 um) further north
awk '
  /^PINS / { inside = 1 }
  /^END PINS/ { inside = 0 }
  inside && /^ *- taker_valid / { moving = 1 }
  moving && match($0, /PLACED \( [0-9]+ [0-9]+/) {
    split(substr($0, RSTART + 9, RLENGTH - 9), place, " ")
    $0 = substr($0, 1, RSTART + 8) place[1] " " place[2] + 96 substr($0, RSTART + RLENGTH)
    moving = 0
  }
  { print }
' "$1/late.def" > "$1/moved.def" && mv "$1/moved.def" "$1/late.def"
cat > "$1/expect" <<'END'
message="pin taker_valid differs"
END
