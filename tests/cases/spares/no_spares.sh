# Every spare renamed, as in a layout from before release 1.4
sed -i 's/spare_/extra_/g' "$1/layout.def"
! grep -q 'spare_' "$1/layout.def" || exit 1
cat > "$1/expect" <<'END'
message="[^ ]*layout.def has no spare cells"
END
