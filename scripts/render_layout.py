# Layout picture from a DEF

import sys, glob, os
import klayout.db as db
import klayout.lay as lay
P = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [P + "asap7_tech_1x_201209.lef"] + sorted(glob.glob(P + "asap7sc7p5t_28_*_1x_220121a.lef")) + [P + "fakeregfile_64x64.lef", P + "fakeregfile_32x46.lef"]
opt = db.LoadLayoutOptions()
cfg = opt.lefdef_config
cfg.lef_files = lefs
cfg.read_lef_with_def = False
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(sys.argv[1], opt, True)
view.max_hier()
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    name = props.source_name if hasattr(props, "source_name") else ""
    src = props.source
    if any(tag in src for tag in ("M8", "M9", "V8", "V7", "M7", "M6", "V6", "M5", "V5", "M4", "V4", "M3", "V3")):
        props.visible = False
        view.set_layer_properties(it, props)
    it.next()
view.zoom_fit()
print(f"render_layout: writing {sys.argv[2]}")
view.save_image(sys.argv[2], 1200, 320)
