# Chain 1 ends at spare_03_20, and the APB flop after it leaves the chain
sed -i -e '/^ *- u_apb_regs\.ctrl\\\[1\\\] /s/ ( PIN scan_out\[1\] )//' \
  -e '/^ *- spare_03_20_scan_qn /s/( u_apb_regs\.ctrl_reg\\\[1\\\] SI )/( PIN scan_out[1] )/' "$1/layout.def"
test "$(grep -c 'PIN scan_out\[1\]' "$1/layout.def")" -eq 1 || exit 1
grep -q -- '- spare_03_20_scan_qn .*PIN scan_out' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="spare flop spare_03_20 is last on chain 1"
END
