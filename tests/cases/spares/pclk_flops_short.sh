# The flops of cluster 03 moved from pclk to clk
sed -i -e '/^ *- pclk (/s/ ( spare_03_19 CLK ) ( spare_03_20 CLK )//' \
  -e '/^ *- clknet_0_clk /s/ + USE CLOCK/ ( spare_03_19 CLK ) ( spare_03_20 CLK ) + USE CLOCK/' "$1/layout.def"
grep -q -- '- clknet_0_clk .*( spare_03_20 CLK )' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="spare flops on pclk: 2, expected 4"
END
