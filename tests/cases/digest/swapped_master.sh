# One instance's master swapped for its other threshold flavour, its place kept
set -eu
python3 - "$1/late.def" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r"^(\s*- \S+ \w+?)_ASAP7_75t_L( \+)", text, re.M)
if not match:
    sys.exit("no LVT instance found")
text = text[:match.start()] + match.group(1) + "_ASAP7_75t_SL" + match.group(2) + text[match.end():]
open(path, "w").write(text)
PY
echo "message='does not match'" > "$1/expect"
