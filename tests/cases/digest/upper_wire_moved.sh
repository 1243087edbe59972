# One M7 wire of a signal net drawn one track further
set -eu
python3 - "$1/late.def" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
start = text.index("\nNETS ")
match = re.compile(r"NEW M7 \( (-?\d+) ").search(text, start)
if not match:
    sys.exit("no M7 wire found")
text = text[:match.start(1)] + str(int(match.group(1)) + 64) + text[match.end(1):]
open(path, "w").write(text)
PY
echo "message='does not match'" > "$1/expect"
