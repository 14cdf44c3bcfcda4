# Layout picture from a placed or routed DEF

# Run as klayout -zz -r flow/layout_png.py -rd def_file=DEF -rd png=PNG -rd lefs="TECH.lef CELLS.lef ..."

import pya

# Read the DEF with the technology and cell abstracts
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

# Leave out the power grid, which would hide the cells
lefdef.produce_special_routing = False

# Draw every layer on a white background and save
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 650)
print("layout: wrote %s" % png)
