# The guard as released, but the patch also drops the release 1.1 check on an order's limit, which
# the price guard run sends with quantities well under 2^20
sed -i "s/^ \(  *\)| (port_data\[TAKER_LIMIT_LSB +: PRICE_W\] == '0)\$/-\1| (port_data[TAKER_LIMIT_LSB +: PRICE_W] == '0)\n+\1| 1'b0/" "$1/guard.patch"
grep -q "^+ *| 1'b0\$" "$1/guard.patch" || exit 1
cat > "$1/expect" <<'END'
runs=price_guard
message="broken: expected same, got differs"
END
