# A counter that never prints its totals, so no run can be judged
sed -i '/^ *final /d' "$1/counter.sv"
! grep -q 'GUARD COUNT' "$1/counter.sv" || exit 1
cat > "$1/expect" <<'END'
runs=latency
message="unmutated design, run test=latency, start 1: no guard counts printed"
END
