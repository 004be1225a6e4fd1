# Picture of a GDS with the platform's layer colours, for the run records. Only the routing metals
# M2 to M7 are drawn, solid, so that the wiring and the macros' outlines read at a glance.
# klayout -zz -r gds_image.py -rd gds=IN.gds -rd png=OUT.png -rd lyp=LAYERS.lyp -rd width=W -rd height=H
import re
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
shown = re.compile(r"M[2-7] (drawing|blockage)")
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = bool(shown.search(props.name or "") or "oundary" in (props.name or ""))
    props.dither_pattern = 0
    props.transparent = True
    view.set_layer_properties(layers, props)
    layers.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))
