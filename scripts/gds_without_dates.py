#!/usr/bin/env python3
import sys

import klayout.db as db

# KLayout stamps every library and cell with the time of writing, so two streams of one DEF differ. The
# sign-off command ties a run to the GDS's hash, so the stream is written again with the dates left out.
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
