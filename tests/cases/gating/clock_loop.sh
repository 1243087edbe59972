# Two inverters that drive each other and a flop's clock
sed -i 's/^endmodule/ INVx1_ASAP7_75t_L loop_a (.A(loop_net_b), .Y(loop_net_a));\n INVx1_ASAP7_75t_L loop_b (.A(loop_net_a), .Y(loop_net_b));\n DFFHQNx1_ASAP7_75t_L \\u_report.loop_flop  (.CLK(loop_net_a), .D(rst_n), .QN(loop_q));\nendmodule/' "$1/netlist.v"
grep -q 'u_report.loop_flop' "$1/netlist.v" || exit 1
cat > "$1/expect" <<'END'
message="u_report.loop_flop: its clock runs in a loop"
END
