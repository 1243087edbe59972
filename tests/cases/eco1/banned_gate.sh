# A new gate of the change taken from the installed kit: the inverter INVxp67, which the late
# update bans, in place of an allowed one
sed -e 's/^\(    - eco1_quote_error \)AND2x2_ASAP7_75t_L /\1INVxp67_ASAP7_75t_L /' "$1/eco1.def" > "$1/banned.def"
cmp -s "$1/eco1.def" "$1/banned.def" && exit 1
mv "$1/banned.def" "$1/eco1.def"
cat > "$1/expect" <<'END'
against=base
message="banned instance eco1_quote_error (INVxp67_ASAP7_75t_L)"
END
