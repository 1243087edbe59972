# The netlist of another design
sed -i 's/^module llme_slice\b/module llme_slice_copy/' "$1/netlist.v"
! grep -q '^module llme_slice\b' "$1/netlist.v" || exit 1
cat > "$1/expect" <<'END'
message=".*has no module llme_slice"
END
