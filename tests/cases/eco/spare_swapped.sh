# The first spare cell of the base layout on the LVT twin of its master
awk '
  FNR == NR {
    if (!name && $1 == "-" && $2 ~ /^spare_[0-9]+_[0-9]+$/) name = $2
    next
  }
  !done && $1 == "-" && $2 == name && sub(/_ASAP7_75t_R /, "_ASAP7_75t_L ") { done = 1 }
  { print }
  END { if (!done) { print "no spare cell of the R flavour to swap" > "/dev/stderr"; exit 1 } }
' "$2" "$1/late.def" > "$1/swapped.def" && mv "$1/swapped.def" "$1/late.def"
cat > "$1/expect" <<'END'
message="spare [^ ]* changed: master [^ ]*_ASAP7_75t_R to [^ ]*_ASAP7_75t_L"
END
