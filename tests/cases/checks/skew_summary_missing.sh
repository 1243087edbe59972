# The report ends before its worst-register line
sed -i '/^port skew: worst register/d' "$1/12_reports_SS.rpt"
cat > "$1/expect" <<'END'
check=port-skew-check
message=".*: no 'port skew: worst register' line"
END
