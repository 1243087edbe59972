# A net connection written with braces
sed -i 's/( spare_02_00 A )/{ spare_02_00 A }/' "$1/layout.def"
grep -q '{ spare_02_00 A }' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="[^ ]*layout.def line [0-9]*: cannot read net spare_02_tie_lo at '{ spare_02_00 A }'"
END
