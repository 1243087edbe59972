# The first scan flop of the netlist has its scan enable tied low, so it loads D while the
# chain shifts. The chain still traces, and only the simulation can see it.
sed -i "0,/\.SE([^)]*)/s//.SE(1'b0)/" "$1/stitched.v"
cat > "$1/expect" <<'END'
check=scan-flush
message="chain [0-9]*: [0-9]* bits checked, [1-9][0-9]* wrong"
END
