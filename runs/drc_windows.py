#!/usr/bin/env python3
# Distinct drc windows over several sign-off runs
#
# Run with the klayout Python module, one folder of window*.gds files per
# argument, for example build/signoff/fluke_qrd/drc. A window file keeps
# whole shapes that cross its edge, so a window is named by the extent
# that all its layers share.
import glob, sys, klayout.db as db
seen = {}
for folder in sys.argv[1:]:
    keys = set()
    for f in sorted(glob.glob(folder + '/window*.gds')):
        layout = db.Layout(); layout.read(f); top = layout.top_cell()
        box = None
        for li in layout.layer_indexes():
            b = top.dbbox_per_layer(li)
            if b.empty():
                continue
            box = b if box is None else box & b
        keys.add((round(box.left, 1), round(box.bottom, 1), round(box.right, 1), round(box.top, 1)))
    seen[folder] = keys
    print(folder, len(keys), 'distinct windows')
union = set().union(*seen.values())
print('union of', len(seen), 'runs:', len(union), 'of 391')
if any(len(keys) == 0 for keys in seen.values()):
    sys.exit('a folder holds no window file')
