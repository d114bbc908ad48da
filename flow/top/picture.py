import sys
import klayout.db as db
import klayout.lay as lay

geometry, image, title = sys.argv[1:4]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {kind: layout.layer(index, 0) for index, kind in
          enumerate(["die", "partition", "cell", "clock", "line", "label"], start=1)}

def box(x0, y0, x1, y1):
    return db.DBox(float(x0), float(y0), float(x1), float(y1))

for line in open(geometry):
    fields = line.split()
    kind = fields[0]
    if kind == "line":
        x0, y0, x1, y1 = map(float, fields[1:5])
        path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0.6)
        top.shapes(layers["line"]).insert(path)
    elif kind == "die":
        top.shapes(layers["die"]).insert(box(*fields[1:5]))
    else:
        shape = box(*fields[1:5])
        grow = 0.8 if kind == "clock" else 0.0
        top.shapes(layers[kind]).insert(shape.enlarged(grow, grow))
        if kind == "partition":
            text = db.DText(fields[5], db.DTrans(shape.center()))
            text.size = 6.0
            top.shapes(layers["label"]).insert(text)

text = db.DText(title, db.DTrans(db.DPoint(2.0, -6.0)))
text.size = 6.0
top.shapes(layers["label"]).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "6")
view.show_layout(layout, False)
style = {"die": ("#000000", 0), "partition": ("#8fb3d9", 1), "cell": ("#bbbbbb", 1),
         "clock": ("#d62728", 1), "line": ("#d62728", 1), "label": ("#000000", 0)}
view.clear_layers()
for kind, layer in layers.items():
    node = lay.LayerProperties()
    node.source = f"{list(layers).index(kind) + 1}/0"
    color, filled = style[kind]
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 900)
