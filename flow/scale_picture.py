import os

import pya

source = pya.QImage(os.environ["SOURCE"])
small = source.scaledToWidth(int(os.environ["WIDTH"]), pya.Qt.SmoothTransformation)
if not small.save(os.environ["TARGET"]):
    raise SystemExit("picture not written: " + os.environ["TARGET"])
