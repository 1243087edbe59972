# The stitching log gives chain 15 another length than the netlist holds
sed -i 's/^\(scan: chain 15 holds *\)[0-9]*/\11/' "$1/stitch.log"
cat > "$1/expect" <<'END'
check=scan-flush
message="chain 15 holds [0-9]* flops in the netlist, but the stitching log gives 1$"
END
