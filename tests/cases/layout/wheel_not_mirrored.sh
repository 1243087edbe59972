# The fine wheel back in R0, with its pins against the core's west edge
sed -i 's/\(u_fine_wheel[^ ]* fakeram7_64x256 + [A-Z]* ( [0-9]* [0-9]* )\) FN/\1 N/' "$1/placed.def"
cat > "$1/expect" <<'END'
stage=placed
message="macro [^ ]*u_fine_wheel[^ ]* (R0) faces its pins off the core edge"
END
