# An empty SPEF at SS
rm "$1/llme_slice_SS.spef" && : > "$1/llme_slice_SS.spef"
cat > "$1/expect" <<'END'
check=files
message="[^ ]*/llme_slice_SS.spef is empty"
END
