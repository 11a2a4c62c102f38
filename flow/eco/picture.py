# ============================================================================
# picture.py  ECO layout pictures with the changed cells marked
# ============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (255, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--marks", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--detail", required=True)
args = parser.parse_args()

# Marked cells, one a line: name and box in microns
boxes = []
with open(args.marks) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"picture: unreadable mark line: {line.strip()}")
        boxes.append(db.DBox(*(float(value) for value in fields[1:])))
if not boxes:
    raise SystemExit("picture: no cell to mark")

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

view.set_config("text-visible", "false")
props = lay.LayerPropertiesNode()
props.source = f"{MARK_LAYER[0]}/{MARK_LAYER[1]}@1"
props.frame_color = 0xFF2020
props.fill_color = 0xFF2020
props.dither_pattern = 1
props.width = 3
view.insert_layer(view.end_layers(), props)

# A tight frame round each marked cell. The close-up shows the half of the
# marks nearest their median, since a large patch spreads over the layout.
mark = layout.layer(*MARK_LAYER)
region = db.DBox()
for box in boxes:
    region += box
    top.shapes(mark).insert(box.enlarged(0.05, 0.05))
xs = sorted(box.center().x for box in boxes)
ys = sorted(box.center().y for box in boxes)
middle = db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])
nearest = sorted(boxes, key=lambda box: box.center().distance(middle))
cluster = db.DBox()
for box in nearest[: max(1, (len(nearest) + 1) // 2)]:
    cluster += box
view.add_missing_layers()
view.max_hier()
view.zoom_box(cluster.enlarged(8.0, 5.0))
view.save_image(args.detail, 1200, 800)

# A wider frame for the whole layout, where a cell is a few pixels across
top.shapes(mark).insert(region.enlarged(2.0, 2.0))
die = top.dbbox()
height = 1000
view.zoom_fit()
view.save_image(args.out, max(200, int(height * die.width() / die.height())), height)
