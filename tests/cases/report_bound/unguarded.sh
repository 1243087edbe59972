# The bound check as release 1.3 had it, live from time 0, so the overflow before the first reset trips it
sed -i 's/disable iff (rst || !reset_seen)/disable iff (rst)/' "$1/rtl/llme_report.sv"
grep -q "reset_seen)" "$1/rtl/llme_report.sv" && exit 1
cat > "$1/expect" <<'END'
message="the bound check fired in the traffic run"
END
