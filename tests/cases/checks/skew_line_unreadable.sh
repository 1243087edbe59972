# A figure that is not a number
sed -i 's/^\(fill_ .* \)11\.4$/\1nan/' "$1/12_reports_SS.rpt"
grep -q "nan$" "$1/12_reports_SS.rpt" || exit 1
cat > "$1/expect" <<'END'
check=port-skew-check
message=".*: cannot read 'fill_ .*nan'"
END
