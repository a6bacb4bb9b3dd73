import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
build = os.environ["TOP_BUILD"]
abstracts = os.environ["TOP_ABSTRACTS"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "asap7_tech_1x_201209.lef",
    platform + "asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "asap7sc7p5t_28_L_1x_220121a.lef",
    os.path.abspath("views/droop_sensor.lef"),
    os.path.abspath(abstracts + "/veq_bank.lef"),
    os.path.abspath(abstracts + "/veq_ring.lef"),
]
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(build + "/placed.def", options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(build + "/veq_top_placed.png", 1200, 620)
