# Renders a DEF with its LEFs to a small PNG for the README and runs/.
# Usage: klayout -zz -r scripts/layout_png.py -rd design=DEF -rd lefs=A,B,... -rd lyp=FILE -rd out=PNG
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")

view = pya.LayoutView()
view.load_layout(design, options, True)
if lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 800, 500)
