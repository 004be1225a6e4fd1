# Picture of a GDS with the platform's layer colours, for the run records.
# klayout -zz -r gds_image.py -rd gds=IN.gds -rd png=OUT.png -rd lyp=LAYERS.lyp
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))
