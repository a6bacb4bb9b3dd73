import os
import pya

layout_file = os.environ["VEQ_LAYOUT"]
options = pya.LoadLayoutOptions()
if layout_file.endswith(".def"):
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in os.environ["VEQ_LEFS"].split()]
    options.lefdef_config.produce_routing = os.environ.get("VEQ_ROUTING", "0") == "1"
    options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
width = int(os.environ.get("VEQ_WIDTH", "700"))
box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["VEQ_PNG"], width, height)
