# The first spare gate input on a tie net taken off it and left open
awk '
  $1 == "-" && $2 ~ /^spare_[0-9]+_[0-9]+$/ && $3 ~ /^TIE(HI|LO)x/ { tie[$2] = 1 }
  /^NETS / { nets = 1 }
  nets && $1 == "-" { head = $2 ~ /^spare_[0-9]+_tie_(hi|lo)$/ }
  head && !done {
    kept = ""
    rest = $0
    while (match(rest, /\( spare_[0-9]+_[0-9]+ [^ ]+ \) ?/)) {
      split(substr(rest, RSTART, RLENGTH), connection, " ")
      if (!(connection[2] in tie)) {
        $0 = kept substr(rest, 1, RSTART - 1) substr(rest, RSTART + RLENGTH)
        done = 1
        break
      }
      kept = kept substr(rest, 1, RSTART + RLENGTH - 1)
      rest = substr(rest, RSTART + RLENGTH)
    }
  }
  head && / \+( |$)|;$/ { head = 0 }
  { print }
  END { if (!done) { print "no spare input on a tie net" > "/dev/stderr"; exit 1 } }
' "$1/late.def" > "$1/untied.def" && mv "$1/untied.def" "$1/late.def"
cat > "$1/expect" <<'END'
message="spare [^ ]* changed: pin [^ ]* taken off spare_[0-9]*_tie_[hilo]*, now on no net"
END
