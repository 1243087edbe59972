# An unused spare cell that lost its dont_touch
set -eu
name=$(awk '$1 == "cell" && $3 == 1 {print $2; exit}' "$1/flags.txt")
test -n "$name"
sed -i "s/^cell $name 1$/cell $name 0/" "$1/flags.txt"
echo "message='spare $name (unused) is not dont_touch'" > "$1/expect"
