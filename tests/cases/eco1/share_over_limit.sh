# One site further east for just over 0.5% of the late layout's standard cells, each untouched by
# the change, so that these moves alone pass release 1.1's limit
awk '
  FNR == NR {
    if ($1 == "-" && $3 ~ /_ASAP7_75t_/ && $3 !~ /^(FILLER|TAPCELL)/) {
      start[$2] = $0
      counted++
    }
    next
  }
  FNR == 1 { wanted = int(counted * 0.005) + 1 }
  moved < wanted && $1 == "-" && ($2 in start) && start[$2] == $0 && match($0, /PLACED \( [0-9]+/) {
    x = substr($0, RSTART + 9, RLENGTH - 9) + 54
    $0 = substr($0, 1, RSTART + 8) x substr($0, RSTART + RLENGTH)
    moved++
  }
  { print }
  END { if (moved < wanted) exit 1 }
' "$2" "$1/eco1.def" > "$1/moved.def" && mv "$1/moved.def" "$1/eco1.def"
cat > "$1/expect" <<'END'
against=late
message="[0-9]* of [0-9]* standard cells changed ([0-9.]*%), over 0.5%"
END
