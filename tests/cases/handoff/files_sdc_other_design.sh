# Shift-mode constraints written for another design
sed 's/^current_design llme_slice$/current_design llme_top/' "$1/llme_slice.shift.sdc" > "$1/broken.sdc" \
  && mv "$1/broken.sdc" "$1/llme_slice.shift.sdc"
cat > "$1/expect" <<'END'
check=files
message="[^ ]*/llme_slice.shift.sdc has no current_design llme_slice in its header"
END
