# The reset flag keeps its start value until the first reset, which arms the check before it
sed -i "/^ *reset_seen = 1'b0;$/d" "$1/rtl/llme_report.sv"
grep -q "reset_seen = 1'b0;" "$1/rtl/llme_report.sv" && exit 1
cat > "$1/expect" <<'END'
message="the bound check fired in the traffic run"
END
