# One input of spare_00_04 moved onto the low tie of cluster 01
sed -i -e '/^ *- spare_00_tie_lo /s/ ( spare_00_04 A )//' \
  -e 's/^\( *- spare_01_tie_lo ( spare_01_22 L )\)/\1 ( spare_00_04 A )/' "$1/layout.def"
grep -q -- '- spare_01_tie_lo .*( spare_00_04 A )' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="spare_00_04 input A is on spare_01_tie_lo, not on a tie net of cluster 00"
END
