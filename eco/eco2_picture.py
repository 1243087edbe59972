# Picture of a metal-only fix, run as
# klayout -zz -rd layout=DEF -rd nets=LIST -rd spares=LIST -rd lefs="LEF ..." -rd out=PNG -r eco/eco2_picture.py
# The nets list and the spares list are the fix's own (reports/eco2_nets.txt, eco2_spares.txt).
# The whole die is on top, with macros dark grey, spare clusters light grey and used spares black,
# and below it a window of 40 um round each used cluster. Wiring of the cut and new nets is red,
# of the tapped nets blue and of the tie nets green.
import re

import pya

WIDTH = 480
WINDOW = 40.0
ZOOM = 240
COLOURS = {"cut": 0xD01010, "new": 0xD01010, "tapped": 0x1040D0, "tie": 0x10A030,
           "macro": 0x606060, "spare": 0xB0B0B0, "used": 0x000000}

sizes = {}
for lef in lefs.split():
    master = None
    with open(lef) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

kinds = {}
with open(nets) as stream:
    for line in stream:
        words = line.split()
        if words and not words[0].startswith("#"):
            kinds[words[0]] = words[1]
used = set()
with open(spares) as stream:
    for line in stream:
        words = line.split()
        if words and not words[0].startswith("#"):
            used.add(words[0])
if not kinds or not used:
    raise RuntimeError("the fix's lists name no net or no spare")

units = 1000
die = None
places = []
segments = []
with open(layout) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
die = [int(value) / units for value in area.groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units
    size = sizes.get(master, (0.5, 0.27))
    if size[1] > 1.0:
        places.append(("macro", x, y, size))
    elif name in used:
        places.append(("used", x, y, size))
    elif re.match(r"spare_\d+_\d+$", name):
        places.append(("spare", x, y, size))
routing = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for entry in re.split(r"\n\s*- ", routing)[1:]:
    name = entry.split(None, 1)[0]
    if name not in kinds:
        continue
    for statement in re.split(r"\bNEW\b|\+ ROUTED", entry)[1:]:
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement.split("RECT")[0])
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x) / units
            y = last[1] if y == "*" else int(y) / units
            if last is not None:
                segments.append((kinds[name], last, (x, y)))
            last = (x, y)
if not segments:
    raise RuntimeError(f"{layout} holds no wiring of the listed nets")


def draw(painter, left, top, width, height, box, dot):
    x0, y0, x1, y1 = box
    scale = width / (x1 - x0)

    def at(x, y):
        return left + int((x - x0) * scale), top + height - 1 - int((y - y0) * scale)

    painter.setPen(pya.QPen(pya.QColor(0x000000)))
    painter.drawRect(left, top, width - 1, height - 1)
    for kind in ("macro", "spare", "used"):
        for place_kind, x, y, size in places:
            if place_kind != kind or x > x1 or y > y1 or x + size[0] < x0 or y + size[1] < y0:
                continue
            px, py = at(x, y + size[1])
            w, h = max(int(size[0] * scale), dot), max(int(size[1] * scale), dot)
            painter.fillRect(max(px, left), max(py, top), min(w, left + width - px), min(h, top + height - py),
                             pya.QColor(COLOURS[kind]))
    for kind in ("tie", "tapped", "new", "cut"):
        pen = pya.QPen(pya.QColor(COLOURS[kind]))
        pen.setWidth(max(1, dot // 2))
        painter.setPen(pen)
        for segment_kind, start, end in segments:
            if segment_kind == kind:
                painter.drawLine(*at(*start), *at(*end))


scale = WIDTH / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
centres = sorted({(round(x, 1), round(y, 1)) for kind, x, y, _ in places if kind == "used"})
clusters = []
for x, y in centres:
    if all(abs(x - cx) > WINDOW / 4 or abs(y - cy) > WINDOW / 4 for cx, cy in clusters):
        clusters.append((x, y))
rows = (len(clusters) + 1) // 2
image = pya.QImage(WIDTH, height + rows * ZOOM, pya.QImage.Format_RGB32)
image.fill(0xFFFFFF)
painter = pya.QPainter(image)
draw(painter, 0, 0, WIDTH, height, die, 3)
for index, (x, y) in enumerate(clusters):
    box = (x - WINDOW / 2, y - WINDOW / 2, x + WINDOW / 2, y + WINDOW / 2)
    draw(painter, (index % 2) * ZOOM, height + (index // 2) * ZOOM, ZOOM, ZOOM, box, 4)
painter.end()
if not image.convertToFormat(pya.QImage.Format_Indexed8).save(out, "PNG"):
    raise RuntimeError(f"cannot write {out}")
