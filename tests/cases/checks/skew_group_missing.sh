# No line for the taker port's registers
sed -i '/^taker_ /d' "$1/12_reports_SS.rpt"
cat > "$1/expect" <<'END'
check=port-skew-check
message=".*: no registers reported for port group taker_"
END
