# Chain 3 no longer reaches the buffer on its scan output
sed -i 's/ ( scan_out_buffer_3 A )//' "$1/placed.def"
cat > "$1/expect" <<'END'
stage=placed
message="chain 3 breaks after"
END
