# Signals allowed up to M8 in the settings
sed -i 's/^set routing_layers {M2 M7}/set routing_layers {M2 M8}/' "$1/settings.tcl"
cat > "$1/expect" <<'END'
stage=floorplan
message="settings: routing layer M8"
END
