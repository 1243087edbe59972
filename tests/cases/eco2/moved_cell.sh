# One filler cell moved by one site
set -eu
python3 - "$1/eco2.def" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
match = re.search(r"^(\s*- FILLER\S* \S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \) \w+)", text, re.M)
if not match:
    sys.exit("no filler cell found")
text = text[:match.start()] + match.group(1) + str(int(match.group(2)) + 54) + match.group(3) + text[match.end():]
open(path, "w").write(text)
PY
echo "message='1 cells moved'" > "$1/expect"
