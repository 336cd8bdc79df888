# ------------------------------------------------------------------------------
# gds_dates.py    Merged GDS written again without dates
# ------------------------------------------------------------------------------

# The stream writer stamps each library and cell with the time of writing,
# so two builds of one layout differ. Written again without the stamps, the
# same layout gives the same file, and its checksum can stand in a release.

import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path, options)
