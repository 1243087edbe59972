# The first banned inverter of the base layout left as it was
awk '
  FNR == NR {
    if (!name && $1 == "-" && $3 ~ /^INVxp(33|67)_ASAP7_75t_/) { name = $2; master = $3 }
    next
  }
  !done && $1 == "-" && $2 == name { sub(" " $3 " ", " " master " "); done = 1 }
  { print }
  END { if (!done) exit 1 }
' "$2" "$1/late.def" > "$1/left.def" && mv "$1/left.def" "$1/late.def"
cat > "$1/expect" <<'END'
message="banned instance [^ ]* (INVxp[0-9]*_ASAP7_75t_[A-Z]*)"
END
