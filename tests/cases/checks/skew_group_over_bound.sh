# The lpr_ registers spread to 41.4 ps from the mean
sed -i -e 's/^\(lpr_ .* \)262\.1      11\.4$/\1291.1      41.4  over 30 ps/' \
	-e 's/^\(port skew: worst register \)13\.0/\141.4/' "$1/12_reports_SS.rpt"
grep -q "over 30 ps" "$1/12_reports_SS.rpt" || exit 1
cat > "$1/expect" <<'END'
check=port-skew-check
message=".*: lpr_ registers on clk lie 41.4 ps off the mean, over 30 ps"
END
