# windows of sign-off drc draws

# Count the drc windows that each sign-off run read, and how many of them no
# earlier run in the list had read. A window is known by its cut: the extent
# of every layer in it, which is the same wherever the same window is cut
# from the same layout. With --area X0 Y0 X1 Y1 (um) it also lists the
# windows that overlap that area, each by the box where its metal and via
# layers all reach. Run it with KLayout's Python module:
#   $PYTHON_EXE scripts/drc_windows.py [--area X0 Y0 X1 Y1] RUN/drc ...
import glob
import os
import sys

import klayout.db as db


def cut_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        info = layout.get_info(layer)
        extents.append((info.layer, info.datatype, str(region.bbox()), region.count()))
    if not extents:
        sys.exit(f"{path}: no shapes")
    return tuple(sorted(extents))


# Give the box that every routing layer of a cut reaches.
def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in ROUTING_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        box = extent if box is None else box & extent
    return box


# M1 to M3 and V1 to V2 in the kit's GDS numbers
ROUTING_LAYERS = (19, 20, 21, 25, 30)

arguments = sys.argv[1:]
area = None
if arguments[:1] == ["--area"]:
    area = db.DBox(*map(float, arguments[1:5]))
    arguments = arguments[5:]
if not arguments:
    sys.exit("usage: drc_windows.py [--area X0 Y0 X1 Y1] RUN/drc ...")
seen = set()
for folder in arguments:
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        sys.exit(f"{folder}: no window cuts")
    cuts = {cut_of(path) for path in paths}
    if len(cuts) != len(paths):
        sys.exit(f"{folder}: {len(paths)} windows give only {len(cuts)} different cuts")
    print(f"{folder}: {len(cuts)} windows, {len(cuts - seen)} not read before")
    if area is not None:
        for path in paths:
            box = window_box(path)
            if box is not None and box.overlaps(area):
                print(f"{folder}: {os.path.basename(path)} overlaps the area at {box}")
    seen |= cuts
print(f"all runs: {len(seen)} different windows")
