# The netlist's fill_valid output buffer is driven low, so no fill ever leaves
sed -i '/(\.A([^)]*),$/{N;s/(\.A([^)]*),\(\n *\.Y(fill_valid));\)/(.A(1'"'"'b0),\1/}' "$1/stitched.v"
grep -q "(.A(1'b0)," "$1/stitched.v" || exit 1
cat > "$1/expect" <<'END'
check=latency-check-netlist
message="no fill for order 256 within 40 cycles"
END
