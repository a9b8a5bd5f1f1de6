# ============================================================================
# image.py: small layout picture of a placed DEF
# ============================================================================
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_special_routing = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)

# Cell outlines and port pins only, so the placement density reads clearly
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name != "OUTLINE" and not name.endswith(".PIN"):
        layout.clear_layer(index)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(int(width) * box.height() / box.width()) + 40
view.save_image(png, int(width), height)
