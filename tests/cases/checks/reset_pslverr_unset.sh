# The APB error flop loses its reset, so apb_pslverr is unknown until the first access
sed -i "s/^\( *\)pslverr_reg <= 1'b0;//" "$1/rtl/llme_apb_regs.sv"
grep -q "pslverr_reg <= 1'b0" "$1/rtl/llme_apb_regs.sv" && exit 1
cat > "$1/expect" <<'END'
check=reset-check-rtl
message="apb_pslverr is unknown"
END
