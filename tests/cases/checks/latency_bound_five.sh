# The RTL as it is, held to a bound of five cycles, which every order on the later slot phase misses
cat > "$1/expect" <<'END'
check=latency-check-rtl
message="order [0-9]* took 6 cycles to its first fill, over the bound of 5"
bound=5
END
