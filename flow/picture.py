# Layout picture: reads a DEF with the kit's LEFs and writes a small PNG.
# klayout -zz -r flow/picture.py -rd def=DEF -rd png=PNG -rd lefs="LEF LEF ..." [-rd show="M4 M5 ..."]
# With show, only layers whose name starts with one of the given names are drawn (routed wires
# without the cells and fill under them).
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
view.set_config("text-visible", "false")
shown = globals().get("show", "").split()
if shown:
    layout = view.cellview(index).layout()
    it = view.begin_layers()
    while not it.at_end():
        node = it.current()
        name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
        keep = any(name == s or name.startswith(s + ".") for s in shown)
        node.visible = keep
        view.set_layer_properties(it, node)
        it.next()
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png, 1600, 420, 0, 0, 0, pya.DBox(), False)
