# A component that lost one coordinate of its place
sed -i 's/^\( *- u_match\._10_ NAND2xp33_ASAP7_75t_L + PLACED ( 22000\) 18270 )/\1 )/' "$1/layout.def"
grep -q -- '- u_match\._10_ .*( 22000 )' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="[^ ]*layout.def line [0-9]*: cannot read the place of component u_match._10_"
END
