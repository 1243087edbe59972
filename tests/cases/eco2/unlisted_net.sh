# The fix's list leaves out one of the nets it changed
set -eu
net=$(awk '$2 == "cut" {print $1; exit}' "$1/nets.txt")
test -n "$net"
grep -v "^$net " "$1/nets.txt" > "$1/nets.tmp" && mv "$1/nets.tmp" "$1/nets.txt"
echo "message='net $net changed but the fix does not list it'" > "$1/expect"
