# An instance whose pin list lost a comma
sed -i 's/^endmodule/ BUFx2_ASAP7_75t_L broken_buffer (.A(clk) .Y(broken_net));\nendmodule/' "$1/netlist.v"
grep -q 'broken_buffer' "$1/netlist.v" || exit 1
cat > "$1/expect" <<'END'
message="line [0-9]*: cannot parse 'BUFx2_ASAP7_75t_L broken_buffer"
END
