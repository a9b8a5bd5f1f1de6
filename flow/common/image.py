# ============================================================================
# image.py: small layout picture of a placed DEF or a final GDS
# ============================================================================
import pya

# ------------------------------------------------------------ placed DEF ---
def placed_layout():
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
    return layout


# ------------------------------------------------------------- final GDS ---
# Only the routing layers named in the kit's layer properties are drawn,
# so the wiring of each metal shows in its own colour.
def final_layout():
    layout = pya.Layout()
    layout.read(gds_file)
    return layout


try:
    gds_file
except NameError:
    gds_file = ""

layout = final_layout() if gds_file else placed_layout()

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
if gds_file:
    view.load_layer_props(layer_properties)
    shown = [int(number) for number in layers.split()]
    colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2]
    for layer in view.each_layer():
        if layer.source_layer not in shown or layer.source_datatype != 0:
            layer.visible = False
            continue
        colour = colours[shown.index(layer.source_layer) % len(colours)]
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        layer.transparent = False
else:
    view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(int(width) * box.height() / box.width()) + 40
view.save_image(png, int(width), height)
