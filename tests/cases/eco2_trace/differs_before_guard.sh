# Guard and counter both at 2^9 lots, so the price guard run has one guarded set of 1000 lots
# (cycle 4387). The patch also drops the check on an order's limit, which changes the ports at
# cycle 2669, before that set.
sed -i 's/GUARD_BIT = 20;/GUARD_BIT = 9;/' "$1/counter.sv"
sed -i 's/QTY_GUARD_BIT = 20;/QTY_GUARD_BIT = 9;/' "$1/guard.patch"
sed -i "s/^ \(  *\)| (port_data\[TAKER_LIMIT_LSB +: PRICE_W\] == '0)\$/-\1| (port_data[TAKER_LIMIT_LSB +: PRICE_W] == '0)\n+\1| 1'b0/" "$1/guard.patch"
grep -q 'GUARD_BIT = 9;' "$1/counter.sv" && grep -q 'QTY_GUARD_BIT = 9;' "$1/guard.patch" \
	&& grep -q "^+ *| 1'b0\$" "$1/guard.patch" || exit 1
cat > "$1/expect" <<'END'
runs=price_guard
message="first guarded transfer at cycle [0-9]*: differs before it"
END
