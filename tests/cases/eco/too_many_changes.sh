# Every tenth standard cell one site (0.054 um) further east
awk '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && / \+ PLACED \( / && !/ (FILLER|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_/ && ++count % 10 == 0 {
    match($0, /PLACED \( [0-9]+/)
    x = substr($0, RSTART + 9, RLENGTH - 9) + 54
    $0 = substr($0, 1, RSTART + 8) x substr($0, RSTART + RLENGTH)
  }
  { print }
' "$1/late.def" > "$1/moved.def" && mv "$1/moved.def" "$1/late.def"
cat > "$1/expect" <<'END'
message="[0-9]* of [0-9]* standard cells changed (.*%), over 8%"
END
