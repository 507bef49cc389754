import os
import sys
import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_PLATFORM"]
layout_def, picture = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
                    if name.endswith(".lef") and "tech" not in name]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout_def, options, os.path.join(platform, "KLayout", "asap7.lyt"), True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 500)
