# A time-out too short for any simulation
cat > "$1/expect" <<'END'
check=scan-flush
message="the simulation ran past 0.2 s"
timeout=0.2
END
