# A changed net gains a segment on M6
set -eu
net=$(awk '$2 == "new" {print $1; exit}' "$1/nets.txt")
test -n "$net"
python3 - "$1/eco2.def" "$net" <<'PY'
import re, sys
path, net = sys.argv[1], sys.argv[2]
text = open(path).read()
match = re.search(r"^\s*- " + re.escape(net) + r" .*?\+ ROUTED M\d \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
if not match:
    sys.exit(f"no routing of {net}")
x, y = int(match.group(1)), int(match.group(2))
end = text.index(";", match.end())
text = text[:end] + f"\n      NEW M6 ( {x} {y} ) ( {x + 640} * )" + text[end:]
open(path, "w").write(text)
PY
echo "message='net $net changed shapes on M6'" > "$1/expect"
