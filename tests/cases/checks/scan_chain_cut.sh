# Chain 3 no longer reaches the buffer on its scan output
sed -i '/(\.A([^)]*),$/{N;s/(\.A([^)]*),\(\n *\.Y(scan_out\[3\]));\)/(.A(),\1/}' "$1/stitched.v"
grep -q "(.A(),$" "$1/stitched.v" || exit 1
cat > "$1/expect" <<'END'
check=scan-flush
message="chain 3 reaches nothing after flop"
END
