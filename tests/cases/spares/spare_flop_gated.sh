# spare_01_20 clocked behind the timer's clock gate
sed -i -e '/^ *- clknet_0_clk /s/ ( spare_01_20 CLK )//' \
  -e '/^ *- u_timer\.gated_clk /s/ + USE CLOCK/ ( spare_01_20 CLK ) + USE CLOCK/' "$1/layout.def"
grep -q -- '- u_timer\.gated_clk .*( spare_01_20 CLK )' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="spare flop spare_01_20 is clocked through clock gate u_timer.u_clock_gate.u_icg"
END
