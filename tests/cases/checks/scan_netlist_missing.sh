# No netlist to read
rm "$1/stitched.v"
cat > "$1/expect" <<'END'
check=scan-flush
message=".*stitched.v is missing"
END
