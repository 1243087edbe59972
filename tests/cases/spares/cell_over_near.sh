# An inverter moved north to (40, 62) um, 25.5 um from cluster 03 and 27 um from cluster 02
sed -i 's/^\( *- _102_ INVx1_ASAP7_75t_L + PLACED ( \)45000 22140 )/\139919 61865 )/' "$1/layout.def"
grep -q -- '- _102_ .*( 39919 61865 )' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="standard cells over 25 um from the nearest full cluster: 1, worst _102_ at 25\.5"
END
