# The scan enable of spare_00_20 tied low in its cluster
sed -i -e 's/ ( spare_00_20 SE )//' \
  -e 's/^\( *- spare_00_tie_lo ( spare_00_22 L )\)/\1 ( spare_00_20 SE )/' "$1/layout.def"
test "$(grep -c 'spare_00_20 SE' "$1/layout.def")" -eq 1 || exit 1
cat > "$1/expect" <<'END'
message="spare flop spare_00_20: SE does not trace back to scan_en (driven by spare_00_22 L)"
END
