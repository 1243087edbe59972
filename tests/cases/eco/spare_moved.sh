# The first spare cell of the base layout one site (0.054 um) further east
awk '
  FNR == NR {
    if (!name && $1 == "-" && $2 ~ /^spare_[0-9]+_[0-9]+$/) name = $2
    next
  }
  !done && $1 == "-" && $2 == name && match($0, /(PLACED|FIXED) \( [0-9]+/) {
    split(substr($0, RSTART, RLENGTH), place, " ")
    $0 = substr($0, 1, RSTART - 1) place[1] " ( " place[3] + 54 substr($0, RSTART + RLENGTH)
    done = 1
  }
  { print }
  END { if (!done) { print "no spare cell to move" > "/dev/stderr"; exit 1 } }
' "$2" "$1/late.def" > "$1/moved.def" && mv "$1/moved.def" "$1/late.def"
cat > "$1/expect" <<'END'
message="spare [^ ]* changed: moved from [0-9.]* [0-9.]* [A-Z]* to "
END
