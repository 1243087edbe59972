# The scan-input buffer of chain 0 moved to (5, 5) um, 17 um from cluster 00 but 42 um from cluster 02
sed -i 's/^\( *- input1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( \)12000 8000 )/\14865 4865 )/' "$1/layout.def"
grep -q -- '- input1 .*( 4865 4865 )' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="standard cells over 40 um from the second full cluster: 1, worst input1 at 42\.4"
END
