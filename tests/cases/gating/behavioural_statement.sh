# A statement that a gate-level netlist does not hold
sed -i 's/^endmodule/  always @(posedge clk) hold_q <= rst_n;\nendmodule/' "$1/netlist.v"
grep -q 'always @' "$1/netlist.v" || exit 1
cat > "$1/expect" <<'END'
message="line [0-9]*: cannot parse 'always @(posedge clk)"
END
