# The reset flag is never set, so the guard turns the check off for good
sed -i "s/^\( *\)reset_seen = 1'b1;$/\1reset_seen = 1'b0;/" "$1/rtl/llme_report.sv"
grep -q "reset_seen = 1'b1;" "$1/rtl/llme_report.sv" && exit 1
cat > "$1/expect" <<'END'
message="the bound check did not fire on the overflow"
END
