import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# Cell and macro outlines, the M5 and M6 supply straps and the pins.
shown = {"OUTLINE": "#404040", "M5": "#9fc5e8", "M6": "#f6b26b", "M6.PIN": "#cc0000", "M7.PIN": "#cc0000"}
layout = view.cellview(0).layout()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index())
    name = info.name if info.name else str(info)
    layer.visible = name in shown
    if name in shown:
        layer.fill_color = int(shown[name][1:], 16)
        layer.frame_color = int(shown[name][1:], 16)
        layer.dither_pattern = 1 if name == "OUTLINE" else 0
view.zoom_fit()
box = layout.top_cell().bbox()
height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), height)
