# Picture of the cells that the ECO changed, run as
# klayout -zz -rd layout=DEF -rd cells=LIST -rd lefs="LEF ..." -rd out=PNG -r eco/changes_picture.py
# LIST is the cell list of scripts/eco_changes.py. Swaps are light grey, the gates of rebuilt cells
# red, and what repair added, resized or moved blue, over the macros in dark grey.
import pya

WIDTH = 480
COLOURS = {"swapped": 0xC8C8C8, "rebuilt": 0xD01010, "repair": 0x1040D0, "macro": 0x606060}

# Macro sizes from the LEFs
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

# Kind of each changed cell
kinds = {}
with open(cells) as stream:
    for line in stream:
        words = line.split()
        if words[0] == "rebuilt":
            for gate in words[3::2]:
                kinds[gate] = "rebuilt"
        elif words[0] == "swapped":
            kinds[words[1]] = "swapped"
        elif words[0] != "removed":
            kinds[words[1]] = "repair"

# Outline, macros and changed cells from the DEF
units = 1000
die = None
places = []
with open(layout) as stream:
    inside = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[index]) / units for index in (2, 3, 6, 7)]
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            break
        elif inside and words[0] == "-" and ("PLACED" in words or "FIXED" in words):
            name = words[1].replace("\\", "")
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
            if words[2] in sizes and sizes[words[2]][1] > 1.0:
                places.append(("macro", x, y, sizes[words[2]]))
            elif name in kinds:
                places.append((kinds[name], x, y, None))
if die is None:
    raise RuntimeError(f"{layout} has no die area")

scale = WIDTH / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
image.fill(0xFFFFFF)
painter = pya.QPainter(image)
painter.setPen(pya.QColor(0x000000))
painter.drawRect(0, 0, WIDTH - 1, height - 1)
for kind in ("macro", "swapped", "repair", "rebuilt"):
    colour = pya.QColor(COLOURS[kind])
    for place_kind, x, y, size in places:
        if place_kind != kind:
            continue
        left = int((x - die[0]) * scale)
        top = height - 1 - int((y - die[1]) * scale)
        if size is None:
            dot = 1 if kind == "swapped" else 3
            painter.fillRect(left - dot // 2, top - dot // 2, dot, dot, colour)
        else:
            box_height = int(size[1] * scale)
            painter.fillRect(left, top - box_height, int(size[0] * scale), box_height, colour)
painter.end()
if not image.convertToFormat(pya.QImage.Format_Indexed8).save(out, "PNG"):
    raise RuntimeError(f"cannot write {out}")
