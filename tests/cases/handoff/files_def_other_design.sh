# Database written for another design
sed 's/^DESIGN llme_slice ;$/DESIGN llme_top ;/' "$1/llme_slice.def" > "$1/broken.def" \
  && rm -f "$1/llme_slice.def" && mv "$1/broken.def" "$1/llme_slice.def"
cat > "$1/expect" <<'END'
check=files
message="[^ ]*/llme_slice.def has no VERSION and DESIGN llme_slice in its header"
END
