# An ECO patch that lists cells instead of a netlist diff
printf 'FAx1_ASAP7_75t_L u_match.add0\nHAxp5_ASAP7_75t_L u_match.add1\n' > "$1/llme_slice.eco.patch"
cat > "$1/expect" <<'END'
check=files
message="[^ ]*/llme_slice.eco.patch has no unified diff header"
END
