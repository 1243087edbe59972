# The output of spare_02_00 on a net of its own
awk '
  /^NETS [0-9]+ ;$/ { $2 = $2 + 1 }
  /^END NETS$/ { print "    - spare_02_00_used ( spare_02_00 Y ) + USE SIGNAL ;" }
  { print }
' "$1/layout.def" > "$1/used.def" && mv "$1/used.def" "$1/layout.def"
grep -q 'spare_02_00 Y' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="spare gate spare_02_00 output Y is on net spare_02_00_used"
END
