# A flop clocked straight from an input port other than clk and pclk
sed -i 's/^endmodule/ DFFHQNx1_ASAP7_75t_L \\u_match.port_clocked  (.CLK(scan_en), .D(rst_n), .QN(port_q));\nendmodule/' "$1/netlist.v"
grep -q 'u_match.port_clocked' "$1/netlist.v" || exit 1
cat > "$1/expect" <<'END'
message="u_match.port_clocked: clock net scan_en is driven by an input port"
END
