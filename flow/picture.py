# Placement picture: reads a DEF with the kit's LEFs and writes a small PNG.
# klayout -zz -r flow/picture.py -rd def=DEF -rd png=PNG -rd lefs="LEF LEF ..."
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image_with_options(png, 1600, 420, 0, 0, 0, pya.DBox(), False)
