# A layout whose instances cannot be read
set -eu
sed -i 's/^COMPONENTS /COMPONENT /' "$1/late.def"
echo "message='has no COMPONENTS section'" > "$1/expect"
