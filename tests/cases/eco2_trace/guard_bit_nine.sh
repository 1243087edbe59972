# The guard at 2^9 lots instead of 2^20, which errs the workload's quote sets of 600 lots although
# the counter finds none of 2^20 or more
sed -i 's/QTY_GUARD_BIT = 20;/QTY_GUARD_BIT = 9;/' "$1/guard.patch"
grep -q 'QTY_GUARD_BIT = 9;' "$1/guard.patch" || exit 1
cat > "$1/expect" <<'END'
runs=workload
message="broken: expected same, got differs"
END
