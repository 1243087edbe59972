# A statement that a gate-level netlist does not hold
sed -i 's/^endmodule/  always @(posedge clk) begin end\nendmodule/' "$1/stitched.v"
cat > "$1/expect" <<'END'
check=scan-flush
message="line [0-9]*: cannot read"
END
