# No netlist to read
rm "$1/netlist.v"
cat > "$1/expect" <<'END'
message=".*netlist.v is missing"
END
