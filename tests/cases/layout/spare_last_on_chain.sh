# The last flop of chain 0 renamed as a spare, so that the chain ends on a spare flop
python3 - "$1/placed.def" <<'END' || exit 1
import re, sys
path = sys.argv[1]
text = open(path).read()
nets = re.findall(r"^ *- (\S+) ((?:\( \S+ \S+ \) ?)+)", text, re.M)
pins = {name: re.findall(r"\( (\S+) (\S+) \)", body) for name, body in nets}
load = ("PIN", "scan_out[0]")
for step in range(20):
    net = next((name for name, members in pins.items() if load in members), None)
    if net is None:
        sys.exit(f"no net holds {load}")
    driver = next(((inst, pin) for inst, pin in pins[net] if pin in ("Y", "QN")), None)
    if driver is None:
        sys.exit(f"net {net} has no driver")
    if driver[1] == "QN":
        break
    load = (driver[0], "A")
else:
    sys.exit("no flop within 20 buffers of scan_out[0]")
flop = driver[0]
text, count = re.subn(r"(?<=[ (])" + re.escape(flop) + r"(?= )", "spare_99_00", text)
if count < 2:
    sys.exit(f"{flop} renamed {count} times")
open(path, "w").write(text)
END
cat > "$1/expect" <<'END'
stage=placed
message="chain 0 ends on the spare flop spare_99_00"
END
