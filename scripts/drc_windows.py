#!/usr/bin/env python3
# DRC windows of sign-off runs

import glob
import math
import sys

import klayout.db as db

# Place each sampled clip on the die's window grid
# Sign-off cuts the die into ceil(W / 10 um) by ceil(H / 10 um) windows and writes each clip it
# checks as drc/windowN.gds. A clip is placed by the centre of its layer 1/0 shapes, which fill
# every row of the window and the same margin on each side.
all_windows = set()
total = None
for folder in sys.argv[1:]:
    files = sorted(glob.glob(folder + '/drc/window*.gds'))
    if not files:
        raise SystemExit('drc_windows: no sampled windows in ' + folder + '/drc')
    windows = set()
    for gds in files:
        layout = db.Layout()
        layout.read(gds)
        top = layout.top_cell()
        die = db.Region(top.begin_shapes_rec(layout.layer(235, 0))).bbox().to_dtype(layout.dbu)
        if die.empty():
            raise SystemExit('drc_windows: no die boundary (235/0) in ' + gds)
        columns = math.ceil(die.width() / 10.0 - 1e-9)
        rows = math.ceil(die.height() / 10.0 - 1e-9)
        total = columns * rows
        region = db.Region(top.begin_shapes_rec(layout.layer(1, 0)))
        if region.is_empty():
            raise SystemExit('drc_windows: no layer 1/0 in ' + gds)
        centre = region.bbox().to_dtype(layout.dbu).center()
        windows.add((int(centre.x // (die.width() / columns)), int(centre.y // (die.height() / rows))))
    all_windows |= windows
    print('drc_windows: %s: %d clips, %d distinct windows' % (folder, len(files), len(windows)))

print('drc_windows: %d distinct windows of %d in all' % (len(all_windows), total))
