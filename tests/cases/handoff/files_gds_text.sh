# A text file in place of the GDS
rm "$1/llme_slice.gds" && echo "llme_slice" > "$1/llme_slice.gds"
cat > "$1/expect" <<'END'
check=files
message="[^ ]*/llme_slice.gds does not open with a GDSII HEADER record"
END
