# A flop clocked from a NAND gate, which is neither a clock buffer nor a clock gate
sed -i 's/^endmodule/ NAND2xp33_ASAP7_75t_L broken_clock_driver (.A(clk), .B(scan_en), .Y(broken_clock));\n DFFHQNx1_ASAP7_75t_L \\u_timer.broken_flop  (.CLK(broken_clock), .D(scan_en), .QN(broken_q));\nendmodule/' "$1/netlist.v"
grep -q 'u_timer.broken_flop' "$1/netlist.v" || exit 1
cat > "$1/expect" <<'END'
message="u_timer.broken_flop: clock net broken_clock is driven by broken_clock_driver (NAND2xp33_ASAP7_75t_L)"
END
