# No layout to read
rm "$1/layout.def"
cat > "$1/expect" <<'END'
message="cannot read [^ ]*layout.def: no such file"
END
