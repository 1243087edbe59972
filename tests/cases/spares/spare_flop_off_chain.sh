# spare_01_19 taken off chain 0 with its scan input tied low, and the chain bridged around it
sed -i -e '/^ *- u_timer\.tick /s/( spare_01_19 SI )/( spare_01_20 SI )/' \
  -e '/^ *- spare_01_19_scan_qn /s/ ( spare_01_20 SI )//' \
  -e 's/^\( *- spare_01_tie_lo ( spare_01_22 L )\)/\1 ( spare_01_19 SI )/' "$1/layout.def"
grep -q -- '- spare_01_tie_lo .*( spare_01_19 SI )' "$1/layout.def" || exit 1
grep -q -- '- u_timer\.tick .*( spare_01_20 SI )' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="spare flop spare_01_19 is on no chain (SI is driven by spare_01_22 L)"
END
