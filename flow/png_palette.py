# Rewrites a PNG (src) with an 8-bit palette (dst), run as klayout -zz -rd src=... -rd dst=... -r
import pya

image = pya.QImage(src)
if image.isNull():
    raise RuntimeError(f"cannot read {src}")
if not image.convertToFormat(pya.QImage.Format_Indexed8).save(dst, "PNG"):
    raise RuntimeError(f"cannot write {dst}")
