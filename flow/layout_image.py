# Layout picture from a DEF, drawn headless with KLayout
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

# draw the whole block with its cells expanded
view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "900"))
view.save_image(os.environ["IMAGE_PNG"], width, int(width / 1.55))
print("layout_image: wrote " + os.environ["IMAGE_PNG"])
