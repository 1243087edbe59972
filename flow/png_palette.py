# Rewrites a PNG (src) with an 8-bit palette (dst), run as klayout -zz -rd src=... -rd dst=... -r
# With -rd palette=frequent the palette holds the 256 most frequent colors and every pixel takes
# the nearest of them, which keeps flat fills flat. Otherwise Qt makes the palette and dithers.
from collections import Counter

import pya

method = globals().get("palette", "qt")
if method not in ("qt", "frequent"):
    raise RuntimeError(f"no palette method {method}")
image = pya.QImage(src)
if image.isNull():
    raise RuntimeError(f"cannot read {src}")

if method == "frequent":
    image = image.convertToFormat(pya.QImage.Format_RGB32)
    counts = Counter(image.pixel(x, y) for y in range(image.height()) for x in range(image.width()))
    colors = [color for color, count in counts.most_common(256)]
    indexed = image.convertToFormat(pya.QImage.Format_Indexed8, colors, pya.Qt.ThresholdDither)
else:
    indexed = image.convertToFormat(pya.QImage.Format_Indexed8)
if not indexed.save(dst, "PNG"):
    raise RuntimeError(f"cannot write {dst}")
