# ----------------------------------------------------------------------
# layout_picture.py
# Picture of a placed or routed level, in KLayout
# ----------------------------------------------------------------------
"""klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd extra_lefs="A.lef B.lef" -rd png=X.png"""

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef")]
lefs += [os.path.abspath(path) for path in extra_lefs.split()]  # noqa: F821

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 700)  # noqa: F821
