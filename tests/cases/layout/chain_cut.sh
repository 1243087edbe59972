# Chain 3 no longer reaches the buffer on its scan output
buffer=$(sed -n '/^ *- scan_out\[3\] (/s/.*( \([^ ]*\) Y ).*/\1/p' "$1/placed.def")
test -n "$buffer" || exit 1
grep -q "( $buffer A )" "$1/placed.def" || exit 1
sed -i "s/ ( $buffer A )//" "$1/placed.def"
! grep -q "( $buffer A )" "$1/placed.def" || exit 1
cat > "$1/expect" <<'END'
stage=placed
message="chain 3 breaks after"
END
