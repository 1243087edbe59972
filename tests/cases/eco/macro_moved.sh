# The fine wheel one macro grid step (2.16 um) further east
awk '
  /u_fine_wheel[^ ]* fakeram7_64x256 / && match($0, /FIXED \( [0-9]+/) {
    x = substr($0, RSTART + 8, RLENGTH - 8) + 2160
    $0 = substr($0, 1, RSTART + 7) x substr($0, RSTART + RLENGTH)
  }
  { print }
' "$1/late.def" > "$1/moved.def" && mv "$1/moved.def" "$1/late.def"
cat > "$1/expect" <<'END'
message="macro [^ ]*u_fine_wheel[^ ]* was fakeram7_64x256 at"
END
