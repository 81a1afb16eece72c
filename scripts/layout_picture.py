# Usage: klayout -zz -r scripts/layout_picture.py -rd layout=FILE.def -rd picture=FILE.png [-rd routed=1]
import os
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")

# DEF WITH ITS LEF VIEWS
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef",
                    f"{sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.lef", f"{sram}/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (999/0)"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()

# OUTLINES AND TOP STRAPS, OR THE UPPER ROUTING LAYERS
# Fill cells cover the whole core of a routed layout, so its picture leaves the outlines out.
if globals().get("routed") == "1":
    shown = {"Metal3": "#d0d060", "Metal4": "#40a040", "Metal5": "#3060c0", "TopMetal1": "#c04040"}
else:
    shown = {"OUTLINE": "#3060c0", "TopMetal1": "#c04040"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if props.source_name else props.name
    hit = [key for key in shown if props.source.startswith(key) or key in props.source]
    props.visible = bool(hit)
    if hit:
        props.frame_color = int(shown[hit[0]][1:], 16)
        props.fill_color = int(shown[hit[0]][1:], 16)
        props.dither_pattern = 1
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
view.save_image(picture, 1200, 820)
