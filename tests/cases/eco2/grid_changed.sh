# A supply strap drawn 4 nm wider
set -eu
python3 - "$1/eco2.def" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index("SPECIALNETS")
match = re.compile(r"\+ ROUTED (M\d) (\d+) ").search(text, start)
if not match:
    sys.exit("no special wiring found")
text = text[:match.start(2)] + str(int(match.group(2)) + 4) + text[match.end(2):]
open(path, "w").write(text)
PY
echo "message='the special nets (supply grid) changed'" > "$1/expect"
