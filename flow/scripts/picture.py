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
# cells to mark (PICTURE_MARK_BOXES, one "x1 y1 x2 y2" in microns a line, from flow/scripts/write_def.tcl),
# drawn in red over the layout
marks = os.environ.get("PICTURE_MARK_BOXES")
if marks:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    layer = layout.layer(db.LayerInfo(1000, 0, "marked"))
    count = 0
    with open(marks) as handle:
        for line in handle:
            x1, y1, x2, y2 = (float(field) for field in line.split())
            top.shapes(layer).insert(db.DBox(x1, y1, x2, y2).enlarged(0.3, 0.3))
            count += 1
    if count == 0:
        sys.exit(f"picture: {marks} marks no cell")
    props = lay.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.fill_color = 0xff0000
    props.frame_color = 0xff0000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print(f"picture: {count} cells marked")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 500)
