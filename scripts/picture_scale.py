# =====================================================================
# picture_scale.py  small copy of a flow report picture
# =====================================================================
# Run as: klayout -zz -r scripts/picture_scale.py -rd src=FILE -rd dst=FILE
# The flow's final report draws the routed layout at full size; the copy
# is 700 pixels wide with an indexed palette, small enough to commit.

import pya

image = pya.QImage(src)
small = image.scaledToWidth(700, pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(dst, "PNG"):
    raise RuntimeError(f"cannot write {dst}")
