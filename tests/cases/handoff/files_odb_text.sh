# Router database replaced by its DEF
rm -f "$1/llme_slice.odb" && cp "$1/llme_slice.def" "$1/llme_slice.odb"
cat > "$1/expect" <<'END'
check=files
message="[^ ]*/llme_slice.odb does not open with the router database's tag"
END
