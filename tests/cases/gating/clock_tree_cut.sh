# The first leaf net of the clock tree loses its buffer
sed -i '0,/\.CLK(clknet_leaf_[0-9]*_clk)/s//.CLK(cut_clock)/' "$1/netlist.v"
grep -q '\.CLK(cut_clock)' "$1/netlist.v" || exit 1
cat > "$1/expect" <<'END'
message=".*clock net cut_clock is driven by nothing"
END
