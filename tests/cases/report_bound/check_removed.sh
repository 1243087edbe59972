# No bound check at all
sed -i '/buffer_bound: assert/,/REPORT_BUFFER)));/d' "$1/rtl/llme_report.sv"
grep -q "buffer_bound" "$1/rtl/llme_report.sv" && exit 1
cat > "$1/expect" <<'END'
message="the bound check did not fire on the overflow"
END
