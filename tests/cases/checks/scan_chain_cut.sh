# Chain 3 no longer reaches the buffer on its scan output
sed -i 's/\(scan_out_buffer_3 (\.A(\)[^)]*)/\1)/' "$1/stitched.v"
cat > "$1/expect" <<'END'
check=scan-flush
message="chain 3 reaches nothing after flop"
END
