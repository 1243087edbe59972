# One inverter back on a fractional drive that the late kit bans
awk '
  !done && / INVx1_ASAP7_75t_L \+ / { sub(/ INVx1_ASAP7_75t_L /, " INVxp67_ASAP7_75t_L "); done = 1 }
  { print }
' "$1/late.def" > "$1/banned.def" && mv "$1/banned.def" "$1/late.def"
cat > "$1/expect" <<'END'
message="banned instance [^ ]* (INVxp67_ASAP7_75t_L)"
END
