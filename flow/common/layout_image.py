# Picture of a placed or routed DEF (klayout -zz -r, with -rd design, lefs and png)

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = True
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_obstructions = True
config.obstructions_suffix = ".OBS"
config.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()

# Macros by their M3 obstruction, cell outlines, soft blockages and the M5
# straps; fill colour, frame colour and stipple for each
styles = {
    "M3.OBS": (0xb8c8e0, 0x506080, 0),
    "OUTLINE": (0xd8d8d8, 0x707070, 1),
    "PLACEMENT_BLK": (0xf0b040, 0xc08000, 5),
    "M5": (0x9050c0, 0x9050c0, 0),
    "M5.PIN": (0x9050c0, 0x9050c0, 0),
}
layout = view.active_cellview().layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    style = styles.get(name)
    node.visible = style is not None
    if style is not None:
        node.fill_color, node.frame_color, node.dither_pattern = style
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1400, 1400)
