# Layout picture from a DEF

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for size in ["512x64", "512x32", "256x64", "256x32"]:
    name = f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef"
    lef = os.path.join(platform, "lef", name)
    lefs.append(lef if os.path.exists(lef) else os.path.join(kit, "sg13g2_sram", "lef", name))

# Read the DEF with the kit's LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Write the whole die
width = int(globals().get("image_width", 2000))
view.save_image(png_file, width, width * 4 // 5)
print(f"image: wrote {png_file}")
sys.stdout.flush()
