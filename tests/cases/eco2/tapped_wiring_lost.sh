# A tapped net loses the first statement of its old wiring
set -eu
net=$(awk '$2 == "tapped" {print $1; exit}' "$1/nets.txt")
test -n "$net"
python3 - "$1/eco2.def" "$net" <<'PY'
import re, sys
path, net = sys.argv[1], sys.argv[2]
text = open(path).read()
match = re.search(r"^\s*- " + re.escape(net) + r" .*?\+ ROUTED (.*?)\n\s*NEW ", text, re.M | re.S)
if not match:
    sys.exit(f"no routing of {net}")
text = text[:match.start(1)] + text[match.end(1) + text[match.end(1):].index("NEW ") + 4:]
open(path, "w").write(text)
PY
echo "message='tapped net $net lost'" > "$1/expect"
