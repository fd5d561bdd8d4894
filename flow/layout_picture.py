# Routed layout picture
#
# Run as:
#   klayout -zz -r flow/layout_picture.py -rd gds=DESIGN.gds -rd lyp=LAYERS.lyp -rd png=OUT.png
import pya

layout_file = globals().get("gds")
layer_file = globals().get("lyp")
picture = globals().get("png")
if not layout_file or not layer_file or not picture:
    raise SystemExit("layout_picture: gds, lyp and png are needed")
width = int(globals().get("width", "1600"))

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(layout_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()

# Show the drawn routing layers from M2 up, since cell interiors turn the
# picture grey at this scale. The kit's names read "20 / 0 M2 drawing".
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    words = (properties.name or "").split()
    properties.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(layers, properties)
    layers.next()

box = view.box()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"layout_picture: wrote {picture} ({width} x {height} pixels)")
