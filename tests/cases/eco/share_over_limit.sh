# One site further east for just over 8% of the cells that were not banned in the base layout,
# each untouched by the ECO, so that these moves alone pass the limit
awk '
  FNR == NR {
    if ($1 == "-" && $3 ~ /_ASAP7_75t_/ && $3 !~ /^(FILLER|TAPCELL)/ \
        && $3 !~ /^(FAx1|HAxp5|MAJx2|MAJx3|MAJIxp5|AOI333xp33|OAI333xp33|AO333x|OA333x|INVxp33|INVxp67|HB[1-4]xp67|CKINVDCx5p33|CKINVDCx6p67|CKINVDCx9p33)/) {
      base[$2] = $0
      counted++
    }
    next
  }
  FNR == 1 { wanted = int(counted * 0.08) + 1 }
  moved < wanted && $1 == "-" && ($2 in base) && base[$2] == $0 && match($0, /PLACED \( [0-9]+/) {
    x = substr($0, RSTART + 9, RLENGTH - 9) + 54
    $0 = substr($0, 1, RSTART + 8) x substr($0, RSTART + RLENGTH)
    moved++
  }
  { print }
  END { if (moved < wanted) exit 1 }
' "$2" "$1/late.def" > "$1/moved.def" && mv "$1/moved.def" "$1/late.def"
cat > "$1/expect" <<'END'
message="[0-9]* of [0-9]* standard cells changed ([0-9.]*%), over 8%"
END
