# A netlist that an interrupted run left empty
: > "$1/netlist.v"
cat > "$1/expect" <<'END'
message=".*netlist.v is empty"
END
