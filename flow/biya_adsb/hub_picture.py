# Hub picture by unit

# Run as: klayout -b -r hub_picture.py -rd input=BOXES -rd out=FILE.png
#         -rd width=900 -rd window="x0 y0 x1 y1" (um, optional)
import pya

width = int(width)
colours = {
    "lane0": 0x1f77b4, "lane1": 0x17becf, "lane2": 0x2ca02c, "lane3": 0x98df8a,
    "event_merge": 0xd62728, "config_fanout": 0xff9896, "sequencer": 0x9467bd,
    "estimate": 0xe377c2, "combiner": 0xff7f0e, "cell": 0xc8c8c8, "macro": 0x8c6d31,
    "fence": 0x000000, "die": 0x000000,
}

# Read the boxes into one layer a kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("hub")
layers = {}
for line in open(input):
    words = line.split()
    kind = words[0]
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    if kind == "label":
        top.shapes(layers[kind]).insert(pya.Text(words[3], int(words[1]), int(words[2])))
    else:
        top.shapes(layers[kind]).insert(pya.Box(*[int(value) for value in words[1:5]]))

# Draw macros and other cells first, units over them, fences on top
view = pya.LayoutView()
view.show_layout(layout, True)
view.active_cellview().cell = top
view.max_hier()
view.clear_layers()
order = ["die", "macro", "cell"] + [kind for kind in colours if kind not in ("die", "macro", "cell", "fence")] + ["fence", "label"]
for kind in order:
    if kind not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layers[kind]
    colour = colours.get(kind, 0x000000)
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 1 if kind in ("die", "fence", "label") else 0
    props.width = 1 if kind == "fence" else 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "30")
view.set_config("text-font", "0")
if "window" in globals() and window:
    x0, y0, x1, y1 = [float(value) for value in window.split()]
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    height = int(width * (y1 - y0) / (x1 - x0))
else:
    view.zoom_fit()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"Hub picture: {out} ({width} x {height} px)")
