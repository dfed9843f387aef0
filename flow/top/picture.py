# Layout picture of the top

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()

# Leave out the tap cells, whose outlines would hide the rows
top = view.cellview(0).layout().top_cell()
for inst in list(top.each_inst()):
    if inst.cell.name.startswith("sky130_fd_sc_hd__tapvpwrvgnd"):
        inst.delete()

# Show outlines, blockages and pins only, so that the floorplan reads at a glance
styles = {
    "OUTLINE": (0x303030, 0xb0b0b0, 1),
    "PLACEMENT_BLK": (0xd08000, 0xf0c060, 2),
    "met3.PIN": (0x0040c0, 0x0040c0, 0),
    "met4.PIN": (0x008040, 0x008040, 0),
}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if props.source_name else ""
    for key, (frame, fill, pattern) in styles.items():
        if props.source.startswith(key) or name == key:
            props.visible = True
            props.frame_color = frame
            props.fill_color = fill
            props.dither_pattern = pattern
            break
    else:
        props.visible = False
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png, 1600, 1000)
print("picture: " + png)
